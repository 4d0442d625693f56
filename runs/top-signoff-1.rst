Top sign-off 1: every group on the first GDS
============================================

``signoff run signoff/brodick_rmc.toml --only GROUP -j N --out build/signoff/top_GROUP1`` ran for
the timing, logic, layout and gatesim groups, for LVS and DRC, and for ``levels``, on the layout of
top-final-1 with the bank of bank-route-5, at the commit that adds this record. The checks of the
function group that CI runs (design, bench, mutants, coverage) were not run here; no whole run has
been made at the top. SRAM views are typical only, so slack figures are estimates.

Logic
-----

The first logic run stopped in the netlist reader on ``clock_gate_group_0`` and, once the clock
nets were renamed, found ``core_clk_out`` and ``mig_wr_strb[8]`` driven twice (top-final-1). On the
renamed layout, equivalence with the synthesized netlist and with the RTL passed with scan enable
held low. Structure then failed on 6 constant outputs (bits 13 to 8 of ``mig_wr_tag``) and 7 unread
inputs (bits 13 to 8 of ``mig_ret_tag``, ``axi_wdata[30]``), which the interface fixes, and
crossings on 947 unlisted crossings in functional mode and 10 in shift. The configuration now lists
them, with the crossing entries for the register interface's toggle handshakes, the PLL lock, the
resets (functional mode only, since test mode bypasses the reset synchronizers) and the PLL's
divider in shift, and ``--only structure,crossings`` passed (14 of 14 crossing items).

.. code-block:: text

   PASS  size         2 of 2 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  rtl          6 of 6 items passed, 106 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  crossings    14 of 14 items passed, 108 s
   PASS  levels       1 of 1 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 861 s

Timing
------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 962 s
   FAIL  electrical   6 of 13 items passed, 962 s
           fail slew/func/SS: 243 pins over; worst ddr1_req_hdr[22] 1.171 ns (at most 0.32), ddr2_req_hdr[47] 1.123 ns (at most 0.32)
           fail port_buffers: 71 ports meet logic with no buffer or pad between: axi_aresetn, axi_arready, axi_awready, axi_awvalid, axi_bvalid and 66 more
   FAIL  slack        32 of 48 items passed, 963 s
           fail setup/func/SS: -0.24999 ns (at least 0), u_crossbar.g_bank[1].u_fifo.read_q[0]_reg/QN to u_crossbar.g_bank[2].u_fifo.count_q[2]_reg/D; 1312 of 14111 endpoints miss, by 91.53 ns in all
           fail output_setup/func/SS: -0.12582 ns (at least 0), u_clock_reset.u_core_reset_sync.reset_stage[1]_reg/QN to ddr0_rst_n; 12 of 838 endpoints miss, by 0.7344 ns in all
           fail setup/func/FF: -0.02534 ns (at least 0), scan_in[13] to u_bank3/scan_in[1]; 7 of 14111 endpoints miss, by 0.07207 ns in all
           fail hold/func/FF: -0.014305 ns (at least 0), mig_req_hdr[20]_reg/QN to mig_read_hdr[18]_reg/SI; 1 of 14100 endpoints miss, by 0.01431 ns in all
           fail removal/shift/SS: -0.19805 ns (at least 0), rst_n to u_clock_reset.u_core_reset_sync.reset_stage[0]_reg/RESETN; 2 of 6 endpoints miss, by 0.3842 ns in all
           fail hold/shift/SS: -0.4807 ns (at least 0), u_csr.core_req_reg/QN to u_csr.u_core.u_sync_request.sync_stage[0]_reg/D; 172 of 20322 endpoints miss, by 37.17 ns in all
           fail output_hold/shift/SS: -0.28356 ns (at least 0), axi_rresp[0]_reg/QN to axi_rresp[0]; 42 of 839 endpoints miss, by 11.12 ns in all
   PASS  corners      11 of 11 items passed, 963 s
   FAIL  clocks       8 of 13 items passed, 1847 s
           fail port_skew/func/SS/core_clk: 0.11579 ns (at most 0.05), ddr1_req_hdr[30]_reg/CLK at 0.6762, mean 0.5604; 1113 of 1700 port registers over
   FAIL  constrained  16 of 19 items passed, 1848 s
           fail endpoints/func: 1 endpoints are unconstrained: u_csr.u_sync_pll_lock.sync_stage[0]_reg/D
           fail crossings/func: core_clk to axi_clk: no bound on the paths to axi_rresp[1]_reg/SI
   FAIL  exceptions   2 of 3 items passed, 1848 s
           fail paths: 2 of 21 exceptions match no path in any mode: set_max_delay at constraints/brodick_rmc_func.sdc:128, set_false_path at constraints/brodick_rmc_func.sdc:130
   PASS  sdc          24 of 24 items passed, 1849 s

The worst functional path at SS (``setup.rpt`` of the check) runs from the read pointer of bank 1's
crossbar FIFO to the count of bank 2's: the core clock reaches the launching register at 725 ps
and the capturing one at 456 ps, so the tree's skew takes 269 ps from the cycle, and the logic
between them takes 958 ps over about thirty cells, three of them hold buffers of the ECO. The
top's registers see the core clock between 507 and 728 ps (top-flat-1), and that spread, more
than the logic, is what the next pass has to bring down.

Shift-mode hold fails on functional paths between the clock domains: in shift every domain runs on
``scan_clk``, scan enable is left free, and the AXI registers' tree is much shorter than the core's (in
functional mode at SS their clock arrives at 184 ps on average against 598 ps, top-flat-1), so that the register interface's paths into the core domain (``u_csr.core_req_reg`` into its
synchronizer, the held write data into the configuration registers) miss hold by up to 481 ps.
The constraints time those paths in shift although they only carry data across domains in
functional mode; a capture mode of its own, with the shift mode holding scan enable high, is the
change that this calls for.

Trial with the PLL lock arc
---------------------------

The timing checks ``constrained``, ``exceptions``, ``sdc`` and ``slack`` ran again on the same
layout from a worktree with commits 62c85d1 and 2bb851d (lock arc from ``ref_clk``, 10% derate on
the PLL's views, and the shift mode's bound from ``scan_clk`` to ``ref_clk``). The lock
synchronizer's first stage is then timed in both modes, and slack is unchanged (14,112 functional
endpoints at SS, one more than before). Those commits are now on main.

.. code-block:: text

   FAIL  slack        32 of 48 items passed, 1088 s
   FAIL  exceptions   2 of 3 items passed, 1967 s
           fail paths: 2 of 23 exceptions match no path in any mode: set_max_delay at constraints/brodick_rmc_func.sdc:129, set_false_path at constraints/brodick_rmc_func.sdc:131
   FAIL  constrained  18 of 19 items passed, 1967 s
           fail crossings/func: core_clk to axi_clk: no bound on the paths to axi_rresp[1]_reg/SI
   PASS  sdc          24 of 24 items passed, 1969 s

Layout, decks and gate-level simulation
---------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 179 s
   PASS  grid         9 of 9 items passed, 513 s
   PASS  macros       19 of 19 items passed, 1446 s
   FAIL  routing      5 of 6 items passed, 1717 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_bank1 and net17047 at 243.606 145.356 um
   PASS  power        4 of 4 items passed, 3899 s
   FAIL  ir           0 of 3 items passed, 5005 s
           fail drop/VDDA: 10.887 % (at most 2), 76.2 mV at u_pll (29.916, 32.58)
           fail drop/VSS: 7.6646 % (at most 2), 53.7 mV at u_pll (34.716, 32.58)
           fail drop/VDD: 7.6916 % (at most 2), 53.8 mV at u_bank3 (433.152, 205.293)
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  drc          3 of 3 items passed, 2573 s
           note: the deck ran on 300 of the die's 1500 windows; --seed draws others
           note: 186998 markers lie in 19 rules that stock blocks break too, and are not judged

The routing check's one marker is the router's last (top-eco-2). The IR-drop check fed each supply
from the bump feed points of ``signoff/brodick_rmc.sources.toml`` (40 VDD and 40 VSS points on
M9, two VDDA bumps north of the PLL) at the workload's power, 219.5 mW in all by the power check (205.4 mW of it in the
macros, each bank counted at the 45.97 mW of its own run, and 14.0 mW in the top's own cells); the drop is four to five times the 2% limit.
The worst VSS point lies beside the PLL, where the core grid stops at the keep-out, and the VDDA
drop comes from the PLL's own feed. DRC passed on the 300 windows that the command draws; black
boxes (the PLL and two SRAM types without a layout) were taken as their LEF pins.

The gate-level simulation group ran with two cores (``--only gatesim -j 2 --out
build/signoff/top_gatesim1``) and passed in 6,453 s: each of the 12 tests passed from seeds 1 to 3
and from all ones on the synthesized and on the final netlist (24 of 24 items). Most of that time
went to the single-threaded compile of the final netlist's model, whose largest file holds the top's
netlist as 29 MB of C++; the runs themselves took one to two seconds each.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 6453 s

The power check's own workload run on the final netlist, without cell
delays, finished in the layout group after about an hour.
