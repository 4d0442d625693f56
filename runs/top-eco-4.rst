Top ECO 4: repair and routing on the routed layout of top-route-5 (stopped, not converging)
===========================================================================================

``make brodick_rmc-final BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=12`` from a checkout
at commit 813a89d, whose ECO stage (flow/eco.tcl, that of bank-eco-2) repairs and then routes in one
OpenROAD session, on the routed layout of top-route-5 and the bank's views of bank-eco-2. Figures
of the repair are its own, at SS for setup and FF for hold on the routing stage's extraction, and
are estimates.

.. code-block:: text

   before   setup -272.9 ps (TNS -111,043 ps), hold -214.0 ps, before the forwarded clock's budgets
            are restated; outputs then widened by 81.6 ps for setup and 53.9 ps for hold
   slew     196 nets, 172 buffers, 7 resized
   setup    478 endpoints; after repair 11 left, WNS -112.0 ps, endpoint TNS -1,009.7 ps, at
            u_migration.pair_block_q[0][46]_reg/D
   hold     252 endpoints, +10.0 ps after, 405 hold buffers
   eco: 578 new cells
   eco: 854 instances new, resized or moved, on 1820 nets
   try 1    DRT-1231 at 40% of pass 0 (5,391 markers): u_table_unit.g_bank[0].g_id[7].block[13]_reg/SE
            and u_table_unit.g_bank[0].g_id[4].block[18]_reg/SE have no access point
   try 2    started at 5,391 markers at 10% of pass 0; DRT-1231 on ddr1_req_hdr[4]_reg/SE
   try 3    started at 17,682 markers at 10% of pass 0; 33,369 after pass 0, then 20,810, 20,120,
            18,915, 18,599, 18,410, 18,200 and 18,117 after passes 1 to 7 (8,832 shorts after pass 6,
            on every layer from M2 to M7); stopped in pass 8, 3 h 23 min after the start

The repair gave the same result as in top-eco-3. Each try of the stage's loop called
``detailed_route`` again in the same session, and every try after the first started from the
markers where the one before it had stopped, so the router's state of a stopped call was kept and
added to. Pass 0 of try 3 alone took about 50 minutes, and the markers no longer fell. The stage
now runs the repair in one session (flow/eco_repair.tcl) and each routing try in a session of its
own (flow/eco_route.tcl, commit fd3fccc), reading the repaired layout each time; a try that stops on
DRT-1231 names the pin's net, whose wires the next try takes off. That form has run only on an
empty repair and on a list that names a missing net (which it refused); a try that stops on
DRT-1231 has not yet run through it. The bank keeps the stage of bank-eco-2.
