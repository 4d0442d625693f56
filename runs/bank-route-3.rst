Bank route 3: the gated bank routed, finished and streamed
==========================================================

The globally routed bank of bank route 2 (RTL and scripts of commit 27c1ace, clock stage before
it was split into tree and repair) was routed in detail by ``flow/route.tcl`` on eight threads,
then finished, merged to GDS, and its views were written one corner a session. These steps ran
by hand with the commands of the make rules, because the clock stage's script changed in commit
4487812 and make would otherwise have rebuilt the tree. A rebuild from a clean checkout goes
through the split stages, so its figures may differ slightly from these.

Detailed routing took 3 h 11 min (20 h of processor time, 17.2 GB at peak). The violations fell
from 18,489 after the first pass to 3,257, 2,555, 88, 13 and 7, and the stubborn-tile passes
cleared the last seven. The router reported no violation at the end, so the finishing stage
counted 0 markers.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - DRC markers
     - Area
   * - global route (bank route 2)
     - -6.1
     - -33
     - -5.4
     - n/a
     - 9,756 um2, 54%
   * - finished, extracted parasitics, SS and FF
     - -11.9
     - -255
     - -2.2 (FF)
     - 0
     - 9,756 um2, 54%

The worst setup endpoints at SS are ``out_hdr[37]_reg/D`` (-11.9 ps),
``u_miss.entry_location[10]_reg/D`` (-10.7 ps) and ``u_hot_list.entry_block[67]_reg/D``
(-9.2 ps). The hold misses are at FF on scan inputs of the watch unit
(``u_watch.held_next[16][3]_reg/SI``, -2.2 ps). A few inputs exceed the 320 ps slew limit by
about 14 ps. Register clock latencies run from 120 ps to 284 ps, the latest at an SRAM clock pin,
and the setup skew that ``report_clock_skew`` gives is 178 ps.

Of the 43,758 logic cells, 92.3% are RVT, 7.1% LVT and 0.6% SLVT. The GDS holds every standard
cell's layout, and the two SRAM macros stay empty cells since the kit ships no layout for them.
The routed views (``build/remap_bank/views``) give a clock pin of 17.0 fF with a clock tree
path of 188 to 264 ps at SS, against 22.3 fF and 194 to 260 ps in the early views from global
routing that the top used.

.. image:: remap_bank_routed.png
   :width: 50%

The sign-off run of the routed bank follows in bank sign-off 1.
