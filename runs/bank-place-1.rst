Bank placement 1: first full-size bank
======================================

The first complete ``remap_bank`` (``HOT_ENTRIES`` 16) went through synthesis, floorplan, power
grid, placement and scan stitching with ``make ci-flow``. Timing is at SS with 5% OCV, 10% on
the SRAMs, 30 ps setup uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells after synthesis
     - 51,504 (7,713 flops, about 5,570 mapping buffers)
   * - Core outline
     - 116.64 x 174.42 um (first plan 90 x 135)
   * - Utilization
     - 51% after placement, 53.8% after the scan swap
   * - WNS / TNS after placement
     - -360.5 ps / -1,190 ns
   * - Worst hold
     - -22.5 ps at input ports
   * - WNS after scan stitching
     - -761 ps, all on the scan-enable buffer tree
   * - Scan
     - 4 chains of 1,929, 1,929, 1,929 and 1,926 flops

The worst path runs from a miss entry's waiting count through 24 cell stages of the stage-5
decision to the output header register::

    Startpoint: u_miss.entry_count[7][1]_reg
    Endpoint: out_hdr[44]_reg (rising edge-triggered flip-flop clocked by core_clk)
      1319.66   data arrival time
      -360.54   slack (VIOLATED)

The next paths end at the pseudo-LRU bits of the lookup, from the same start. The depth is in the
RTL, since the merge, watch and miss decisions, the flush of the issue pointer and the header
multiplexer all sit in one cycle, so placement cannot recover it.

A second placement of the same database with a fanout limit of 24 gave -632.9 ps, so the limit was
taken out of placement and kept for the scan enable only.

The bank is twice the planned 24,000 cells. The hot list at 16 entries is 12,100 cells, and the hold
buffer, bank queue and miss entries hold most of the flops. ``HOT_ENTRIES`` was therefore set to 8,
the smallest accepted value, and the stage-5 decision was split across stages (next record).
