Top flat 1: flat timing of both levels on the first GDS
=======================================================

``make -j 2 flat-timing FLAT_THREADS=4`` read the top's ``final.v`` of top-final-1 and the bank's
``final.v`` of bank-route-5, linked the four bank copies into the top (210,456 instances), read each
level's extraction (the bank's with ``-path`` for each copy) and timed each mode at SS and FF in a
session of its own, about 2.5 minutes each. Every session read its constraints with no warning, and
no driver with a load was left without parasitics.

.. code-block:: text

   session     setup WNS    setup TNS   hold WNS     hold TNS   failing unbounded  time s  verdict
   func_ss       -261.02    -67571.13       8.75         0.00      1183         0     156  FAIL setup WNS -261.02 ps at 1183 endpoints; 570 slew violations
   func_ff        -87.58      -131.91     -19.17     -1013.02       231         0     159  FAIL setup WNS -87.58 ps at 5 endpoints; hold WNS -19.17 ps at 226 endpoints; 363 slew violations
   shift_ss       662.04         0.00    -480.70    -47399.08       217         0     148  FAIL hold WNS -480.70 ps at 217 endpoints; 570 slew violations
   shift_ff       762.15         0.00    -321.84    -39458.22       483         0     152  FAIL hold WNS -321.84 ps at 483 endpoints; 363 slew violations

By level in functional mode, the banks' own paths pass (setup +4.7 ps at SS, hold +9.2 ps at FF, as
at the bank's sign-off), and the misses sit in the top (-250.1 ps at SS, hold -19.2 ps at FF) and on
the paths that cross a bank's edge (-261.0 ps at SS, hold -12.9 ps at FF at 195 endpoints). At FF
the paths across the edge miss setup by 87.6 ps where the top's own miss by 7.8 ps.

.. code-block:: text

   func_ss: core_clk   top        register    6111    507.42    598.35    727.59   220.17
   func_ss: core_clk   u_bank0    register    7389    455.91    488.88    502.29    46.39
   func_ss: core_clk   u_bank3    register    7389    520.79    553.75    567.17    46.39
   func_ss: core_clk   u_bank0 registers against the top's: mean -109.48 ps
   func_ss: core_clk   u_bank3 registers against the top's: mean -44.60 ps
   func_ss: axi_clk    top        register     170    158.27    183.92    222.15    63.89

The core clock reaches the banks' registers 45 to 109 ps before the top's at SS (33 to 76 ps at FF),
with bank 0 earliest; the top's registers spread over 220 ps. The hold misses
across the banks' edge at FF fit that lead (a bank launches early into top registers clocked late);
the paths have not been read one by one. These figures are estimates, since the SRAM views are
typical only.
