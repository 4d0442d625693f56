Top sign-off 2: the first whole run at the top
==============================================

``signoff run signoff/brodick_rmc.toml -j 12 --record --out build/signoff/top_whole1`` ran every
check in both modes at commit 5bad8b2, on the layout of top-final-1 with the bank of bank-route-5,
in 89 minutes (the first try, started at ebf1247, was stopped after ten minutes once the bench's
compile was found to take most of it; 5bad8b2 splits the bench's runs). It ended SIGNOFF OPEN: 22
checks passed, and the seven that failed are all on signoff/pending. SRAM views are typical only,
so timing and power figures are estimates.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, bench, coverage, crossings, gatesim, rtl,
         mutants, grid, lvs, parasitics, corners, drc, sdc, power, macros, levels, goals
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 1268 s   (29 of 30 and 17 of 20 caught)
   PASS  coverage     3 of 3 items passed, 896 s    (98.5% of lines, 97.7% of branches)
   PASS  drc          3 of 3 items passed, 3314 s
   OPEN  slack        setup -250.0 ps func SS (1,312 endpoints); hold -283.6 ps shift SS (output axi_rresp[0])
   OPEN  clocks       port skew 115.8 ps at SS (at most 50); clock slew 61.75 ps at TT (at most 60)
   OPEN  electrical   243 pins over 320 ps at SS, worst ddr1_req_hdr[22] 1.171 ns; 71 ports unbuffered
   OPEN  constrained  crossings/func: no bound core_clk to axi_rresp[1]_reg/SI
                      port_hold: 661 ports are timed against a clock for setup, with hold cut
   OPEN  exceptions   2 of 24 exceptions match no path (func SDC lines 129 and 131)
   OPEN  routing      1 M4 spacing marker at u_bank1, net17047
   OPEN  ir           10.9% VDDA, 7.7% VSS, 7.7% VDD (at most 2)
   SIGNOFF OPEN brodick_rmc (not signed off): 22 passed; open: routing, ir, slack, clocks,
         electrical, constrained, exceptions

Shift-mode hold now misses by 283.6 ps at SS on the AXI read outputs (42 endpoints), by 129.3 ps
from ``scan_en`` to scan enable pins of late-clocked core registers (7 endpoints) and by 198.1 ps
in removal at the core reset synchronizer. The data paths between domains (-480.7 ps in
top-signoff-1) are no longer timed: the shift constraints of commit d6cc9a5 drop hold at the data
inputs of scan flops, which scan enable high deselects. That exception also took the hold checks of
the ports' paths into those inputs, which the constraint check requires a clocked port to keep
(``port_hold``); commit b02111a limits it to paths from registers, and top-signoff-3 is the whole
run on that commit.

The other figures equal top-signoff-1's on the same layout: power 219.5 mW, 39,888 placed cells,
59.6% utilization, 933 mm of wire, one router marker.
