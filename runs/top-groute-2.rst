Top global route 2: the core clock after global routing
=======================================================

The top was rebuilt from synthesis to global routing with the scripts of commit 20b37d3 and the
bank's early views, written from the bank's clock stage with placement parasitics
(``make remap_bank-early-views``). Global routing converged with no overflow, but the timing on
the global routes was far from the clock stage's, as in the first run. A second session routed
the same clock-stage database without repair, saved it, and reported the clock network on the
routes.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Core clock latency (ps)
   * - clock stage, as it reported
     - -12.9
     - -34
     - +8.2
     - -
   * - clock stage database, constraints read again
     - -33.0
     - -240
     - -47.0
     - 249 to 747
   * - global routes, before repair
     - -1,527
     - -488,684
     - -612
     - 648 to 2,088

The AXI and reference clocks kept their latency (76 to 188 ps) on the routes, so the loss is in
the core tree alone. The path to ``ddr3_req_valid_reg`` shows where it goes::

   u_pll/clk_out (rmc_pll)                             108.0 fF
   u_core_clock_mux.u_mux/B1     slew 1390.8  wire  460.7   460.7
   u_core_clock_mux.u_mux/Y      slew  535.0        340.1   800.8
   clkbuf_1_1_0_core_clk_out/Y   cap 115.8 fF                956.5
   clkbuf_1_1_1_core_clk_out/A   slew 1721.3  wire  573.4  1529.9
   ...
   u_table_unit.offer_slot_q[1]_reg/CLK                     2019.9

Causes found
------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Change
   * - 460 ps of wire and 1.39 ns of slew from the PLL to the clock mux
     - The tree stage moves the mux beside the PLL with the status PLACED, and the mux ended the
       stage at (245.9, 135.0) um beside the tree's root buffer, 250 um from the PLL. The
       PLL's output stays unbuffered on purpose, so its one wire ran there, and the global
       router took it north through a channel and along the north margin (about 600 um).
     - The mux is LOCKED beside the PLL. The mux output then feeds the tree, whose long wires
       the tree builder buffers.
   * - 573 ps of wire and 1.7 ns of slew between two trunk buffers
     - The tree builder left up to 700 um of routed wire between trunk buffers. Placement's
       estimate on M5 timed these nets well, and their global routes, on M4 and M5 with
       detours around the staging SRAMs, did not.
     - The tree builder puts buffers at most 60 um apart (``-distance_between_buffers``).
   * - Gate balancing nets of up to 950 um (``gate_clock_3_*``)
     - The clock stage puts each balancing buffer beside the driver of the tree net that it
       taps and wires it to gates far away.
     - Not changed yet.
   * - Global routing took 2 hours 34 minutes
     - 50 passes did not clear the overflow while the root net kept its double-spacing rule.
       The router then dropped the rule on ``clknet_0_core_clk_out`` (GRT-0273) and cleared the
       overflow in 47 more passes. Usage was 16.5% over the die, so the overflow is local to
       the band.
     - Not changed yet.

The clock stage also reported slack on constraints read before it balanced the gate branches.
Read again on its saved database, the port budgets count from other reference registers and hold
fell from +8.2 to -47.0 ps. The global routing stage reads the constraints afresh and repairs
from there, so the figures of the clock stage are not final figures.

``report_clock_skew`` crashed (signal 7 in ``CheckCrpr::findCrpr``) on the global routes, so the
reports here come from ``report_clock_latency`` and ``report_checks``. The flow's own global
routing stage was stopped in its repair, which had started from -1,527 ps.

After the changes
-----------------

The top was rebuilt from synthesis to the clock stage with the RTL and scripts of commit d2ed382
(the locked mux, trunk buffers every 60 um and the new DDR port arbitration), on the same early
views. The mux stayed beside the PLL at (23.9, 41.3) um. A quick global route of the clock-stage
database (congestion allowed, five passes, so overflow remains and the figures are rough) then
gave:

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Core clock latency (ps)
   * - clock stage, after repair
     - -301.3
     - -150,672
     - -50.5
     - 214 to 899
   * - global routes, five passes, before repair
     - -837.7
     - -731,775
     - -504.8
     - 261 to 1,402

The latest arrival on the routes fell from 2,088 to 1,402 ps, but the clock stage itself is
worse: its spread grew from 249-747 to 214-899 ps and its setup from -12.9 to -301 ps. Which of
the two changes widened the spread has not been separated. The next run takes them one at a
time, places the gate-balancing buffers at their loads, and reads the tree's latencies at the
clock stage on routed clock nets.
