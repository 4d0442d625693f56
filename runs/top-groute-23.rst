Top global route 23: the mended RTL and constraints on the bank's clock-stage views
======================================================================================

``make brodick_rmc-route BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=8`` with the scripts
and constraints of commit bba19b4 (the RTL and constraints of top-groute-20, the output budgets
widened by the forwarded clock's spread of top-groute-22, and the delay lines sized on a fully
timed design), from the floorplan on the clock-stage views of bank-route-6. Synthesis was that of
top-groute-20. Figures are at SS on the global routes and are estimates.

.. code-block:: text

   cts: 6629 registers from 555.1 to 591.7 ps, mean 567.3 ps
   cts: 3052 port registers from -12.2 to +24.3 ps of the mean
   cts: Found 155 endpoints with hold violations; final -11.790 at u_csr.w_data[6]_reg/D, no buffer
        inserted (RSZ-0064)
   GRT: 0 overflow on every layer, 1,021,970 um, 36,337 nets, 13 min 19 s
   groute: balance pass 3, registers from 724.5 to 769.5 ps, mean 739.2 ps, tap means within 19.5 ps,
           port registers' mean 738.9 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 +5.0, u_bank1 -6.8, u_bank2 -2.6,
           u_bank3 +3.9, core_clk_out -1.5
   groute: delay lines pass 2: axi_scan_delay 19 buffers, +1.2 ps, ref_scan_delay 24 buffers, -7.8 ps
   tns max -268348.91 / worst slack max -342.58 / worst slack min -24.14     (before repair)
   tns max -773.29 / worst slack max -85.47 / worst slack min 6.87          (after two repair rounds)

The worst paths run from ``u_migration.offer_block_q[107]_reg``, clocked from trunk tap 7 at the
band's east end, to ``u_migration.pair_block_q[0][*]`` on tap 2 in the west. The data take 947 ps
on the global routes against 755 ps on the placement estimate, about 190 ps more in wires and their
buffers across the band. With the late and early derates the launch clock arrives 103.5 ps after
the capture clock (743.6 against 640.1 ps, 85 ps on the placement estimate), while the stage's
balancing puts the tap means within 19.5 ps. On the placement estimate the same path meets by
123.6 ps. Not mended: the migration unit's offer and pair registers stand at the two ends of the
band, on branches that share only the trunk's first three buffers.

The same make run went on to detailed routing on eight threads, beside the bank's ECO and sign-off
run. Its first pass took 1 h 19 min (about ten minutes of it paused to keep both runs within the
machine's memory) and left 23,423 markers; the second pass had reached 80% with 10,130 markers when
the run was stopped, unfinished, so that the stop that lands these records would not cut it.
