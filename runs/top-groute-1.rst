Top global route 1: the bank row crossing
=========================================

The global routing of top clock tree 2 did not converge: it was still removing overflow after 30
of its 50 extra passes. A shorter run of the same database (three congestion passes, written to
a congestion report) found 157,374 overflows, 29,366 of them in GCells with no capacity at all,
over the banks on M2 and M3. The nets named there were the pass-through, DDR header and migration
return nets.

Causes found
------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Change
   * - 2,423 cells in the 5 um north margin, 3,811 in the channels between the banks and 953 in
       the side margins (of 38,000)
     - The placer drew the logic of the north pins (pass-through first stage, DDR port registers,
       their buffers) into the strips around the bank row, whose wires then ran along those strips
       and down the 10 um channels.
     - A soft placement blockage covers the bank row and the north margin, so the logic stays in
       the band. Repair buffers may still be legalized there (608 in the channels, 340 in the
       north margin after placement), with a window of 1,100 sites by 350 rows.
   * - A hard blockage stopped legalization (DPL-0036, 173 instances)
     - Repair put long-wire buffers over the banks, beyond the legalizer's window from any row.
     - The blockage is soft, and the top's placement legalizes with the wider window.
   * - -195 ps from ``mig_ret_valid`` to the return router's data registers after placement
     - The port's valid enabled 138 registers at the far end of a wire across the bank row.
     - The return router captures every beat without an enable, since each use is qualified by
       a valid registered in the same cycle. The scan stage then reached -9.0 ps with ideal
       clocks (TNS -78 ps).
   * - 48,047 overflows with the logic in the band, 25,514 on M3 and 13,017 on M5 over the banks
     - The global router takes its top layer as blocked wherever a macro obstructs the layer
       below it, so M7 had no capacity over the banks. Run with M8 as its top layer and M8's
       capacity taken away, M7's resources rose from 1,497,368 to 2,254,524 and the overflow fell
       to 9,797 after three passes, nearly all horizontal in the band beside the staging SRAMs.
     - Global routing runs up to M8 with an adjustment of 1.0 there; detailed routing stops at
       M7. M4 and M6 keep 85% of their tracks instead of 75%.

Scan stitching now keeps each clock branch's flops together in a chain and puts a lockup latch
(``DLLx1``) wherever a chain passes from one branch to another: 96 at the top. A lockup latch
launched from the core tree into a reference-clock register gave -408.7 ps in functional mode,
where the core and reference clocks were timed as related. Functional mode now bounds those
crossings to one core period with no hold check, as for the AXI crossings.

The clock stage aims each clock gate in three passes, each correcting the previous pass's error.
The gates' pins ended -70.5 to +12.5 ps from their aims (median -12.6 ps), against up to 151 ps in
the first pass.

Results
-------

Tree and clock stage by hand on the scan database of this floorplan (the scan stage ran before the
reference-clock bound was added), bank views from the bank's global route, six threads.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Area
   * - scan stitched, ideal clocks
     - -9.0
     - -78
     - -34.5
     - -
   * - after the tree, setup repair and hold repair (1,428 buffers)
     - +1.8
     - 0
     - +1.8
     - 84,858 um2, 63%

Core clock latency spans 221 to 735 ps (``report_clock_skew``), the latest at the DDR port
registers.

Global routing on eight threads converged after 39 of its 50 extra passes with no overflow. M7
carried 7.6% of its capacity, M3 23.5% and M5 21.1%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Demand
     - Usage
   * - M2
     - 1,616,072
     - 256,137
     - 15.9%
   * - M3
     - 2,031,650
     - 478,073
     - 23.5%
   * - M4
     - 1,747,301
     - 307,880
     - 17.6%
   * - M5
     - 1,521,687
     - 320,604
     - 21.1%
   * - M6
     - 1,157,579
     - 203,773
     - 17.6%
   * - M7
     - 1,576,420
     - 119,881
     - 7.6%

Timing did not hold on the global routes. The estimate from them gave a worst setup slack of
-1,169.7 ps (TNS -1,189,550 ps) and a worst hold slack of -546.3 ps at the point where repair
starts, against +1.8 ps after the clock stage. Slew repair put 1,121 buffers on 601 nets, and
setup repair ended at -1,032.9 ps with 2,413 endpoints failing (RSZ-0062). Hold repair then found
3,151 endpoints. A slack of a whole period on thousands of endpoints, in both directions, points at
the clock network rather than the logic, which a second session on the same global route was
set to report (worst paths with their clock paths expanded) when this record was written.

.. image:: brodick_rmc_cts.png

The top after the clock stage (``cts.def``): the four banks in a row above the band, the PLL in
the south-west corner, and the grid over all of it. The cells are too small to show at this
scale.
