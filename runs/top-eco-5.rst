Top ECO 5: repair and routing tries on top-route-7 (routing not finished)
========================================================================

``make brodick_rmc-final BANK_PLACE_VIEWS=build/remap_bank/views_cts BANK_VIEWS=build/bank_routed/views
THREADS=14`` from the checkout at commit 9ded307, on the routed layout of top-route-7. The bank's
routed views and GDS of bank-route-7 were copied to build/bank_routed, so that make read them as
they stand and did not rebuild the bank from its scan stage, whose scripts changed after that build
without changing the bank's chains (bank-signoff-9). The repair ran in one session
(flow/eco_repair.tcl) and each routing try in a session of its own (flow/eco_route.tcl of commit
fd3fccc, which keeps the untouched nets' wires). Figures of the repair are its own, at SS for setup
and FF for hold on the routing stage's extraction, and are estimates.

.. code-block:: text

   before   setup -291.4 ps (TNS -78,010 ps), hold -197.8 ps, before the forwarded clock's budgets
            are restated; outputs then widened by 76.4 ps for setup and 50.7 ps for hold
   slew     203 nets, 159 buffers, 8 resized
   setup    270 endpoints from -102.3 ps (mig_wr_data[50]); after repair 3 left, WNS -29.4 ps,
            endpoint TNS -58.0 ps, at u_bank3/scan_in[3]; 210 cells resized (170 of them in Vt),
            8 pin swaps
   hold     567 endpoints from -29.9 ps (bank_wr_hdr[16]_reg/D), 829 hold buffers, +10.0 ps after
   eco: 988 new cells
   eco: 1183 instances new, resized or moved, on 2340 nets; 85,802 um2 of cells, 60%
   repair   about 4 min
   try 1    DRT-1231 at 20% of pass 0, 10 min in: ddr1_req_hdr[37]_reg/SE and
            u_crossbar.g_bank[3].u_fifo.g_entry[1].hdr[10]_reg/SE (nets net18712, net18826)
   try 2    wires off those two nets as well; pass 0 15,475 markers (35 min), pass 1 2,563
            (38 min); DRT-1231 at 40% of pass 2, 1 h 20 min in: bank_rd_hdr[28]_reg/SE and
            u_crossbar.g_bank[3].u_fifo.g_entry[0].hdr[37]_reg/D (nets net18772, net15765)
   try 3    stopped during its data preparation (see below)

The four pins' cells are placed as the routed layout had them and none of their nets is among the
touched nets (read from the repaired database by a script outside the tree), so the stops come
from nets that the ECO had kept, as in top-eco-4. Each try starts again from the repaired
database, and at this size each reaches a new stop only after passes that take about as long as
those of the first route: the two tries took 1 h 30 min and ended no nearer to a routed layout.
The first route of the same layout (top-route-7) met no such stop.

The third try was stopped by hand, and the routing step changed: flow/eco_route.tcl now takes the
wires off every net and routes the whole layout again from the guides of the repair's incremental
global route. That form restarted the stage from the repair (the repair's inputs changed with it,
and its figures repeat); it could not end before this session's stop, and no layout of it is
routed yet.

The repair leaves setup short at three endpoints, the scan inputs into bank 3 (``scan_in[12]``,
``scan_in[13]`` and ``scan_in[15]`` into ``u_bank3/scan_in[0]``, ``[1]`` and ``[3]`` in
top-groute-25), which the functional constraints time against the core clock with an input delay
of 500 ps; the wires from the west edge's scan pins to bank 3 in the east are the long part.
