Top placement 1: first placed top
=================================

The top went through synthesis (banks and PLL as black boxes), floorplan, power grid, placement
and scan stitching, with the bank's views written from an earlier bank database. The die is
525.20 x 283.58 um, larger than the planned 410 x 240 um because each bank is 112 x 167 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Area
   * - place
     - -1016.7
     - -376.4
     - -22.5
     - 92,999 um2, 63%
   * - scan (6,028 flops in 4 chains)
     - -1034.3
     - -2,076.2
     - -8.7
     - 93,526 um2, 64%

Two placements of the grid failed first. Tap cells and end caps went into the PLL's placement
blockage (DPL-0004 and DPL-0033), so rows now start east of the keep-out. The PLL's VSS pin was
left unconnected, so an M5 stub joins it to the first VSS strap above the macro, and the VDDA
stack got its via arrays with the cut pitches that the M6-M7 and M8-M9 rules need.

.. list-table::
   :header-rows: 1

   * - Worst paths
     - Slack (ps)
     - Cause
   * - ``scan_en`` to the banks' ``scan_en`` pins
     - -697 to -1017
     - The bank view, written before the functional constraints held scan enable at 0, gives it a
       1,129 ps setup. Both levels now hold it at 0 in functional mode
   * - Bank outputs to the crossbar FIFO header registers
     - -501
     - About 25 logic levels of arbitration after a 251 ps clock-to-output from the bank view
   * - ``copy_phase_request_reg`` to the table unit
     - -308
     - Logic depth in the table unit's turn rule
   * - Host headers to the ingress
     - -370
     - Hash and steering after the 450 ps port budget

The band holds 13.8% of cells and macros over its area, and about 22,800 of the top's 39,900 cells
sit in the channels and margins rather than in the band. The top's placement is not yet near its
target, and the next runs need new bank views and RTL changes in the crossbar and table unit.
