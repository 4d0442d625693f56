Top route 7: detailed route of top-groute-25
============================================

``make brodick_rmc-route BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=14`` from the checkout
at commit 9ded307, continuing the make run of top-groute-25 on the same global routes (the synchronizer-ordered
stitching). The first pass ran beside the bank's whole sign-off run (bank-signoff-9, at nice 10);
the later passes ran alone. Timing of the routed wires is read by the ECO's first step (top-eco-5).

.. code-block:: text

   pin access                      about 3 min
   pass 0    23,141 markers       37 min 19 s
   pass 1     6,376               36 min 14 s
   pass 2     5,731                9 min 35 s
   pass 3       530                6 min 55 s
   pass 4        88                2 min 26 s
   pass 5        30                2 min 44 s
   pass 6        18                1 min 00 s
   pass 7        18                1 min 05 s
   pass 8         0                4 min 59 s
   DRT-0267 elapsed time = 01:42:26 on 14 threads, peak 28.9 GB; 921,515 um of wire, 542,529 vias

.. image:: brodick_rmc_route7.png

The routed top, drawn by ``scripts/layout_picture.py`` from a DEF written from the routing stage's
database: the four banks in the north half, the band of top logic below them, and the PLL in the
south-west corner.

The routed layout has no marker. The ECO's first step (top-eco-5) read it at SS and FF on the
routing stage's extraction before it restates the forwarded clock's budgets: setup -291.4 ps (TNS
-78,010 ps) and hold -197.8 ps, figures that count the port paths without those budgets and are
not judged here. Against top-route-6 (the same RTL with the earlier stitching, on
12 threads: 2 h 16 min, 918,347 um) it took 34 minutes less.
