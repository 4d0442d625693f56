Bank placements 3 to 5: outline, coldest count and setup repair
===============================================================

Placement 3 set the bank outline again from placement 2 and registered the hot list's coldest count
beside its index. The outline derivation is in the bank's flow settings: 9,251 um2 of cells, taps,
repair buffers and macros, plus 530 um2 for the scan flops, over 54% gives 18,113 um2, or
110.16 x 165.24 um. Utilization after the scan swap is 54.2%.

The hot-list path left the top of the report, but the smaller outline brought a new worst path,
from the issue pointer through the queue's empty test and the bypass multiplexer to the address
pins of the four ways::

    Startpoint: u_queue.issue[2]_reg
    Endpoint: u_lookup.way[1].u_sram.u_ram
      -82.07   slack (VIOLATED)

The address reaches four macros on both sides of the bank through BUFx2 repair buffers of about
117 ps each. Placement had only repaired slew and capacitance, so placement 4 added setup repair
against ideal clocks after ``repair_design`` (RVT and LVT, SLVT kept for after the clock tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - WNS / TNS after placement
     - -82.1 ps / -835 ps
     - +3.4 ps / 0
   * - Worst path
     - issue pointer to way address
     - scan-enable tree after the swap

The scan swap of placement 4 then showed -517.7 ps. Every failing path started at ``scan_en``, which
the functional constraints timed at 1 GHz with its 550 ps port budget into 7,281 scan multiplexers.
The scan enable changes only under the scan clock, so the functional mode now holds it at 0 by
case analysis and the shift mode leaves it free at the 10 ns scan clock (placement 5).

Placement 5 still showed -517.7 ps after the swap. The paths now started at the bank's registered
reset, whose tree the scan stage had rebuilt under the fanout limit that it sets for the scan
enable, as a chain of BUFx2 fanout buffers, with no setup repair after it. The scan stage now
repairs setup after that ``repair_design``, as placement does.

.. list-table::
   :header-rows: 1

   * - After the scan stage
     - Placement 4
     - Placement 5 with repair
   * - WNS / TNS
     - -517.7 ps / -1,911 ns
     - -6.3 ps / -240 ps
   * - Worst hold (ideal clocks)
     - -12.8 ps
     - -12.8 ps

The remaining -6.3 ps is under 1% of the period, inside the 5% that placement may leave to the
clock-tree stage. Hold is left to the repair after the clock tree.
