Top ECO 2: the make run's ECO stage on top-route-2
==================================================

The make run of top-groute-6 and top-route-2 (scripts of commit 65cf331) went on to its ECO stage
(``flow/eco.tcl``) on eight threads. The stage read the router's extraction at SS and FF, repaired
slew, setup and hold, legalized the new and resized cells with every other cell locked, took the
wires off every net and routed them again on their global guides. It took about two hours, 1 h 53 min
of it in detailed routing, on a machine that also ran the bank's whole sign-off run.

.. code-block:: text

   eco: before repair
   tns max -32318.45
   worst slack max -311.58
   worst slack min -60.27
   [INFO RSZ-0034] Found 382 slew violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 136 buffers in 355 nets.
   [INFO RSZ-0094] Found 716 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1214 hold buffers.
   eco: 1361 new cells
   eco: 2050 instances new, resized or moved
   eco: wires taken off 37126 nets
   [INFO DRT-0199]   Number of violations = 27823.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 10:23:42, elapsed time = 01:52:48, memory = 20290.46 (MB), peak = 26158.06 (MB)
   Design area 85850 um^2 60% utilization.

The router ended its 64 iterations with one marker, an M4 spacing between net ``net17047`` and the
obstruction of ``u_bank1`` at (243.58, 145.34) um. A script that took that net's wires off and ran
the detailed router again was stopped after 20 minutes: its first pass visited the whole die and
left 8 markers, and the first iteration after it was no faster. The marker stands in the layout of
top-final-1.

The finishing stage's extraction then read -250.0 ps of setup (TNS -94,365 ps) at SS and -14.3 ps
of hold, against -311.6 ps and -32,318 ps on the router's extraction before the ECO. The worst
setup endpoint moved from the DDR header outputs to the crossbar FIFO counts of bank 2
(``u_crossbar.g_bank[2].u_fifo.count_q[2]_reg/D``, -250.0 ps). The total grew threefold. The stage
added 1,214 hold buffers and routed every net again; which of the two cost the crossbar its slack
has not been traced. The SRAM views are typical only, so these figures are estimates.
