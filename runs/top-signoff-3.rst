Top sign-off 3: whole run with the limited shift exception
==========================================================

``signoff run signoff/brodick_rmc.toml -j 12 --record --out build/signoff/top_whole2`` ran every
check in both modes at commit b02111a, on the layout of top-final-1 with the bank of bank-route-5,
in 91 minutes, and wrote the top's figures to ``runs/signoff.csv``. It ended SIGNOFF OPEN: 22
checks passed, and the seven that failed are all on signoff/pending. SRAM views are typical only,
so timing and power figures are estimates.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, coverage, bench, rtl, gatesim, mutants, placement,
         lvs, grid, crossings, power, parasitics, corners, drc, macros, sdc, levels, goals
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 928 s    (29 of 30 and 17 of 20 caught)
   PASS  drc          3 of 3 items passed, 3337 s   (300 of the die's 1500 windows)
   OPEN  slack        32 of 48 items passed, 2970 s
           setup/func/SS     -250.0 ps, crossbar FIFO read_q of bank 1 to count_q of bank 2; 1,312 of 14,112 endpoints
           output_setup/func/SS -125.8 ps at ddr0_rst_n (12 endpoints)
           setup/func/TT     -74.2 ps, fab_in_data[176] into the pass-through (51 endpoints)
           setup/func/FF     -25.3 ps, scan_in[13] to u_bank3/scan_in[1] (7 endpoints)
           hold/func/FF      -14.3 ps, mig_read_hdr[18]_reg/SI (1 endpoint); -2.7 ps at TT
           output_hold/shift/SS -283.6 ps at axi_rresp[0] (42 endpoints); -228.8 TT, -198.2 FF
           hold/shift/SS     -129.3 ps, scan_en to ecc_inject_arm[0]_reg/SE (8 of 16,185 endpoints, one from rst_n)
           removal/shift/SS  -198.1 ps, rst_n at the core reset synchronizer (2 endpoints)
   OPEN  clocks       port skew 115.8 ps at SS (at most 50); clock slew 61.75 ps at TT (at most 60)
   OPEN  electrical   243 pins over 320 ps at SS, worst ddr1_req_hdr[22] 1.171 ns; 71 ports unbuffered
   OPEN  constrained  18 of 19: no bound from core_clk to axi_rresp[1]_reg/SI in functional mode
   OPEN  exceptions   2 of 24 match no path (func SDC lines 129 and 131, core_clk to ref_clk)
   OPEN  routing      1 M4 spacing marker at u_bank1, net17047
   OPEN  ir           10.9% VDDA, 7.7% VSS, 7.7% VDD (at most 2)
   SIGNOFF OPEN brodick_rmc (not signed off): 22 passed; open: routing, ir, slack, clocks,
         electrical, constrained, exceptions

Against top-signoff-2, the constraint check's ``port_hold`` item passes again: the shift
exception now runs only from registers to scan flops' data inputs, so 2,035 more hold endpoints
are timed in shift (16,185) and 436 fewer are excepted (6,243). One of them misses: ``rst_n``, which
test mode passes straight to the registers, reaches the data input of bank 0's crossbar FIFO count
(``count_q[2]``) 11.5 ps early; the other seven hold misses run from ``scan_en`` to scan enable pins.
The shift misses are the AXI read outputs, whose registers the short AXI tree clocks about 420 ps
before the scan clock's mean arrival (169 ps against 591 ps at SS), the scan enable into late core
registers, and the reset synchronizer's removal, which test mode bypasses. Functional figures,
power (219.5 mW), area (39,888 placed cells, 59.6%), wire (933 mm) and the one router marker equal
those of top-signoff-1 on the same layout.
