Top route 6: detailed route of top-groute-24
============================================

``make build/brodick_rmc/route.odb BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=12`` from
the global routing stage of top-groute-24 (the RTL of commit 42bc436, the routing stage's scripts
unchanged since top-route-5). For its first hour a clean-clone CI ran beside it at low priority.

.. code-block:: text

   pass 0    22,667 markers
   pass 1     6,442               46 min 08 s
   pass 2     5,638               14 min 30 s
   pass 3       485                8 min 41 s
   pass 4       177                3 min 21 s
   pass 5        65                1 min 46 s
   pass 6         3                2 min 20 s
   pass 7         1                0 min 43 s
   pass 8         1                0 min 29 s
   pass 9         0                2 min 01 s
   DRT-0267 elapsed time = 02:16:03, peak 28.6 GB; 918,347 um of wire, 543,967 vias

.. image:: brodick_rmc_route6.png

The routed top, drawn by ``scripts/layout_picture.py`` from a DEF written from the routing stage's
database.

The routed layout has no marker. Its timing was not read in this run; the ECO stage reads it on the
routing stage's extraction and the routed views of the bank.
