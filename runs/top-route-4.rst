Top route 4: detailed route, ECO and finishing of top-groute-17
=================================================================

Commit 8e608fe (the scripts of top-groute-17), ``make brodick_rmc-eco THREADS=10`` and then
``make brodick_rmc-final THREADS=8`` from the global routing stage, with the bank's views of
bank-signoff-7; the GDS was merged by the make recipe's own command run by hand, since the
worktree held no bank build. Figures are at SS with each stage's extraction and are estimates.

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:26:23, elapsed time = 00:50:51       (route, 0 violations)
   eco: before repair (router's extraction)
   tns max -3918.31
   worst slack max -291.15
   worst slack min -6.40
   eco: 282 new cells
   eco: 475 instances new, resized or moved
   [INFO DRT-0267] cpu time = 07:43:35, elapsed time = 00:56:15       (ECO reroute, 0 violations)
   finish: (finishing stage's extraction)
   tns max -5349.16
   wns max -287.28
   worst slack min -1.37

Detailed routing and the ECO's reroute both ended with no marker (one in top-route-3). The routed
north wires keep the global routes' layers: 182 of 922 run more than 60 um below M7, each about
170 um straight down on M3 or M5 at a bank's edge or in the middle channel, and their band buffers
see up to 558 ps of slew, which the ECO leaves, since those wires are kept out of repair. The
cause: the channels kept one M3 and one M5 track a gcell, and the column between a bank's edge and
its obstruction (0.72 um on the west, 1.08 um on the east) was not closed at all. Both are closed
since (commits a6e3f3b and the next).

Failing classes at SS on the finishing stage's extraction (a session of its own):

.. code-block:: text

   count  worst (ps)  start -> end
       5   -300.1     scan_out[*]_reg/QN -> scan_out[*]              (fixed in top-groute-18)
       1   -128.6     u_migration.offer_block_q[*]_reg/QN -> u_migration.pair_remapped_q[*][*]_reg/D
      64    -72.3     mig_wr_ready -> mig_wr_data[*]_reg/D
       1    -68.8     ddr1_req_hdr[*]_reg/QN -> ddr1_req_hdr[*]
       2    -53.8     ddr3_req_hdr[*]_reg/QN -> ddr3_req_hdr[*]
       7    -52.0     u_crossbar.g_bank[*].u_fifo.read_q[*]_reg/QN -> ddrN_req_hdr[*]_reg/D
       1    -50.2     scan_in[*] -> u_bank3/scan_in[*]
       1    -49.1     scan_lockup_87/Q -> u_crossbar...hdr[*]_reg/SI
      31    -25.1 to -0.3, twelve more classes

The layout was judged by a whole sign-off run (top-signoff-5).
