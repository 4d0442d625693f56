Top clock tree 3: grouped clock gates and padded ways
=====================================================

The top's tree stage and clock stage ran from the scan-stitched database of commit d2ed382 with the
bank's early views (written from the bank's clock stage), on six threads. The balancing step was
rewritten and tried in a diagnosis session on the saved tree (``tree.odb``), which runs the
clock stage's balancing and then reports timing on placement parasitics without repair; each try
took about four minutes. The last version ran in the clock stage with ``make``, repair included
(commit 8b54773). Timing is at SS with 5% OCV and 30 ps setup uncertainty, hold at SS and FF.

Tree builder settings
---------------------

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Registers' mean arrival (ps)
     - Remark
   * - 60 um (commit d2ed382)
     - 562
     - mostly buffer delay: 60 um of M5 adds about 6 ps
   * - 100 um (this run)
     - 531
     - the trunk from the clock mux to the tree's root (4 repair buffers, about 320 um) takes
       about 270 ps

Balancing tries (diagnosis session, three to five passes)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Way of balancing
     - Pins from their aims (ps)
     - What went wrong
   * - Each gate and bank pin tapped afresh every pass from the best tree point, three ways a net
     - up to 486
     - Ways piled up on the trunk; the clock mux net went from 3 to 6 loads and 117 to 269 ps of
       slew, which moved every arrival, and the next pass chased the move
   * - The same with one way a net and the mux net left out
     - up to 337
     - 48 gates used up the tree's early nets
   * - Gates left where the tree builder hung them, banks only
     - banks within 47 to 54
     - A gate on a leaf net (arrival 663 ps) put its registers at 732 ps against 525 ps at the
       capture: setup -178 ps before repair
   * - Each gate tapped from the nets above it in the tree
     - up to 209
     - Gates near one another shared the few nets above them; the mean arrival rose to 569 to
       718 ps
   * - Gates grouped by place (40 um, eight at most) behind a buffer each, taps chosen afresh
     - up to 166
     - Tap points jumped between passes
   * - Groups, with each way's tap point fixed in the first pass and padding buffers added or
       taken away by the measured error (this run)
     - up to 114 (banks within 60)
     - Four groups of table-unit gates arrive 99 to 114 ps late with no padding left: no earlier
       tap point lies near them

Clock stage of this run
-----------------------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Core clock latency (ps)
   * - after balancing, before repair
     - -171.4
     - -24,592 (start points)
     - -125.8
     -
   * - after repair (1,166 resized, 128 buffers, 2,606 hold buffers)
     - -40.7
     - -181
     - +8.6
     - 288 to 673

The worst setup paths end at ``u_csr.u_core.detected_count[31]`` (about 920 ps of logic) and at
the migration controller's beat counters. The 2,606 hold buffers answer the spread of 385 ps
between the earliest and latest registers. The bank clock pins arrive at 279, 260, 275 and
335 ps against an aim of 275 ps (the bank's insertion delay in its slow view is 225.6 ps, plus
40 ps for the buffer beside its pin).

Global routing of this run
--------------------------

The top's global routing started from this clock stage with the double-spacing rule taken off all
110 clock nets. After 30 of its 50 extra passes (about 40 minutes, two minutes a pass at the end)
it had not converged, and it was stopped. A diagnosis session routed the same database with five
passes and ``-allow_congestion``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 13.4%
     - 456
   * - M3
     - 20.8%
     - 110
   * - M4
     - 17.0%
     - 2,176
   * - M5
     - 19.6%
     - 259
   * - M6
     - 20.2%
     - 1,902
   * - M7
     - 8.8%
     - 92

Of the 4,995 overflows, 4,349 are horizontal, and most of them lie between x = 200 and 290 um and
y = 40 and 100 um: over the staging SRAMs (x = 212.9 to 229.6 and 269.6 to 286.4 um, 84 um tall
from y = 4 um) and the 40 um between them. The SRAMs block M1 to M4, so the traffic along the
band crosses them on M6 alone, and the migration controller between them fills the gap. The band
is therefore raised from 92 to 110 um, which gives the traffic 18 um of M2, M4 and M6 above the
SRAMs (run top-groute-3).
