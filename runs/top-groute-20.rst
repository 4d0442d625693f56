Top global route 20: the mended RTL and the port budgets against the pins, on the bank's clock-stage views
======================================================================================================

Commit 429ee7c: the RTL with the round-robin miss drain, the closed miss entries, the waiting
release, the 64-entry free list and the host-only load average (26,580 cells after synthesis, from
24,461), the functional constraints that budget the host link, DDR, migration and fabric ports
against ``core_clk_out`` and the AXI ports against ``axi_aclk`` at their pins, and the delay lines
on the scan inputs of the AXI and reference clock multiplexers. ``make brodick_rmc-groute
THREADS=4`` from synthesis on the views that ``make remap_bank-early-views`` wrote from the clock
stage of bank-route-6, since no routed bank of the mended RTL existed. Figures are at SS on the
global routes and are estimates; the bank's clock-stage views give its clock latency somewhat
above the routed bank's.

.. code-block:: text

   tree: 12 BUFx2 on the scan input of u_clock_reset.u_axi_clock_mux.u_mux
   tree: 12 BUFx2 on the scan input of u_clock_reset.u_ref_clock_mux.u_mux
   [INFO GRT-0303] Global routing runtime = 00:13:44        (0 overflow)
   groute: before balancing, registers from 640.8 to 749.9 ps, mean 683.8 ps, tap means within 86.3 ps
   groute: balance pass 3, registers from 715.6 to 768.6 ps, mean 734.7 ps, tap means within 22.3 ps,
           port registers' mean 739.7 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 +5.5, u_bank1 -2.8, u_bank2 +3.9,
           u_bank3 -9.0, core_clk_out -16.4
   groute: delay lines pass 2: axi_scan_delay 19 buffers, +inf ps, ref_scan_delay 24 buffers, +inf ps
   tns max -150817.91       (before repair)
   worst slack max -248.57
   [INFO RSZ-0032] Inserted 270 hold buffers.      (first round; 62 in the second)
   Design area 85651 um^2 59% utilization.
   tns max -678.83
   wns max -67.05
   worst slack min 10.00

Setup reads -67.1 ps with a TNS of -679 ps and hold +10.0 ps after the two repair rounds, against
-104.8 ps and -256 ps in top-groute-18. The worst class is the offer-to-pair path in the migration
controller (``u_migration.offer_count_q`` to ``pair_block_q``, -67.1 to -59 ps), as before. With
the port budgets now counted from ``core_clk_out`` at its pin, the port paths carry the 16.4 ps by
which ``core_clk_out`` leaves before its aim; none of them is among the worst. The AXI inputs
needed hold buffers for the AXI tree's insertion, which their budget now counts from the pin
(-5.6 ps at the clock stage). The registers' mean fell to 735 ps from 871 ps in top-groute-18.

The delay-line step measured no arrival of the scan clock at the multiplexers' scan inputs and
printed +inf, so it lengthened each line by a pass of buffers that the measurement did not support;
the line lengths of this run are not balanced, and shift mode was not judged. The timer had been
asked right after an estimate of parasitics. Commit ccd5bfd times the whole design before the
measurement and stops if a scan input has no arrival; it is not in this run. With it, top-groute-21
sized the lines to 17 and 23 buffers and brought the AXI and reference registers within 12.0 and
1.5 ps of the core's scan clock arrival.
