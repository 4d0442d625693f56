Bank route 5: repair margins at global routing and an ECO that routes every net again
=====================================================================================

``make remap_bank-views`` rebuilt the bank from its floorplan with the scripts of commit e3ca762
(global routing) and 8b54773 (ECO), on eight threads. Synthesis was unchanged from bank route 4.
Timing is from the flow's own extraction at SS (setup) and SS and FF (hold), with 5% OCV, 10% on
the typical-only SRAM views (so the figures are estimates), 30 ps setup and 10 ps hold
uncertainty.

Changes
-------

- Global routing repairs in two rounds, the second after the first round's cells are legalized,
  with 10 ps of setup margin and slew repaired 10% below the limit. In bank route 4 one round
  reached +0.2 ps, legalizing its 376 cells took setup to -20.7 ps, and detailed routing to
  -29.4 ps.
- The ECO takes the wires off every net and routes them all again on their global guides. In bank
  route 4, routing only the touched nets and their neighbours held at 1,021 markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - global routes, before repair
     - -96.8
     - -80,020
     - -24.4
     - 0 overflow
   * - after round 1
     - -13.8
     -
     -
     - 22 slew buffers, 313 hold buffers
   * - after round 2
     - +10.3
     - 0
     - +10.4
     - 10 more hold buffers; 42,618 cells
   * - routed (2 h 2 min, 0 markers after 10 passes)
     - +1.45
     - 0
     - +7.46
     - 9 pins over the 320 ps slew limit, worst 323.3 ps; 9,688 um2, 53%
   * - ECO: 3 slew buffers, 13 hold buffers, 1 cell resized; every net routed again (1 h 36 min,
       0 markers)
     - +4.74
     - 0
     - +9.17
     - no slew, capacitance or fanout miss; 9,690 um2, 53%

The routed stage lost 9 ps of setup against global routing, as in bank route 4, so the 10 ps
margin left it just above zero. The router's markers fell from 20,266 to 6 in five passes and
stayed at 6 for three more before clearing. In the ECO's routing they fell from 20,112 to 9 and
held there for two passes before clearing. Rerouting every net costs nearly as long as the first
detailed route.

Cell share by threshold voltage after finishing: RVT 91.6%, LVT 7.3%, SLVT 1.0% of 42,634 logic
cells.
