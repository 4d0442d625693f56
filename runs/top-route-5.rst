Top route 5: detailed route of top-groute-23
============================================

``make brodick_rmc-route BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=12`` from the global
routing stage of top-groute-23 (the scripts of commit f537111 for this stage), on an otherwise idle
machine for most of its run. Figures are at SS on the routing stage's extraction, timed with the
views of bank-eco-2, and are estimates.

.. code-block:: text

   pin access                      2 min 43 s
   pass 0    23,423 markers       38 min 04 s
   pass 1     6,835               42 min 10 s
   pass 2     6,059               13 min 15 s
   pass 3       824                7 min 45 s
   pass 4       303                3 min 50 s
   pass 5       160                3 min 15 s
   pass 6        80                2 min 13 s
   pass 7        54                3 min 16 s
   pass 8        42                2 min 47 s
   pass 9        32                2 min 39 s
   pass 10        7                1 min 18 s
   pass 11        7                0 min 22 s
   pass 12        0                4 min 09 s
   DRT-0267 elapsed time = 02:05:14, peak 27.7 GB; 943,636 um of wire, 536,529 vias
   worst slack max -129.3 (core_clk, before the ECO), worst slack min not judged (see below)

.. image:: brodick_rmc_route5.png

The routed top, drawn by ``scripts/layout_picture.py`` from a DEF written from the routing stage's
database: the four banks under the M7 wiring in the north half, the band of top logic below them,
and the PLL in the south-west corner.

The first pass gave the same 23,423 markers as the stopped run of top-groute-23, so the router
repeats exactly at a fixed thread count. The routed layout has no marker.

Timed on the routed wires without the ECO's restatement of the forwarded clock's budgets, the core
clock's worst path is still the migration unit's offer to pair path, now at -129.3 ps (-85.5 ps on
the global routes), and about 30 core-clock endpoints miss by 20 to 70 ps (DDR header registers,
the ingress ready registers and CSR seen bits). Port paths of that session read the forwarded
clock without its restated budgets and are not judged here. The ECO repairs these paths on the
routed views of the bank.
