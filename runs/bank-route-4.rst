Bank route 4: the whole bank again, with lockup latches, and the second ECO
==========================================================================

The build folder was empty, so ``make remap_bank-views`` rebuilt the bank from synthesis with the
scripts of commit 20b37d3 on eight threads. It is the first routed bank with lockup latches in
its scan chains. Synthesis to the clock stage took about 40 minutes, global routing 20, and
detailed routing 1 hour 22 minutes, against 2 hours 28 minutes on six threads in bank route 3.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Other
   * - synthesis
     - -
     - -
     - -
     - 39,989 cells, 8,660 um2
   * - placement
     - -1.0
     - -1
     - -22.5
     - 8,776 um2, 48%
   * - scan stitched, ideal clocks
     - -4.2
     - -89
     - -8.8
     - 7,281 scan flops in four chains, 108 lockup latches, 52%
   * - clock stage
     - -1.6
     - -2
     - +8.6 (FF)
     - 9,655 um2, 53%
   * - global routes, after repair
     - -20.7
     - -2,097
     - +0.9
     - no overflow
   * - detailed routes, extracted in the flow
     - -29.4
     - -696
     - +2.5
     - 0 router markers after five passes, 9,682 um2

ECO
---

The ECO stage now keeps a free site beside each cell it adds, and when the detailed router stops
on a pin without an access point (DRT-1231) it takes that pin's net into the nets to route,
restores its guides and routes again. On the routed bank it added 34 cells and took the wires off
167 touched nets and 2,667 nets beside them.

The first attempt fell from 12,543 markers to 528 in three passes and then stopped on DRT-1231 at
``u_watch.g_held[12].fields[8]_reg/SE``, an untouched scan-enable net. The stage caught it, added
that net and routed again, so the retry works. The second attempt fell from 13,041 to 1,021
markers in six passes and then held there (1,023, 1,021, 1,021), nearly all of them metal
spacing on M1 (388) and M2 (597). It was stopped after 1 hour 50 minutes.

The likely cause is that the routed nets that the stage keeps are fixed for the router, so the
nets around the new cells cannot move out of the way. The next attempt takes the wires off every
signal net and keeps the guides, which reroutes the whole bank on the ECO's global routes (about
as long as the first detailed route).

Finishing
---------

Finishing, GDS and the three timing views were then written by hand from the routed layout
without the ECO (``build/remap_bank/eco.odb`` a copy of ``route.odb``), following the make
recipes, so that the top can read routed views. These carry the misses of the table above. The
layout picture is ``remap_bank_routed.png``.
