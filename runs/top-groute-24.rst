Top global route 24: the offers registered a second time
========================================================

``make build/brodick_rmc/groute.odb BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=2`` with
the RTL of commit 42bc436 (the migration unit registers each bank's offer a second time, beside the
pick) and otherwise the scripts and constraints of top-groute-23, from synthesis on the clock-stage
views of bank-route-6. It took 2 h 32 min. Figures are at SS on the global routes and are
estimates.

.. code-block:: text

   synth    26,825 cells (26,580 in top-groute-20)
   cts: 6769 registers from 549.6 to 580.6 ps, mean 563.2 ps
   cts: 3056 port registers from -13.4 to +17.4 ps of the mean
   cts      hold: 270 endpoints, +10.0 ps after, 610 cells resized
   GRT: 0 overflow on every layer, 991,640 um, 36,945 nets, 12 min 54 s
   groute: balance pass 3, registers from 635.4 to 719.2 ps, mean 664.6 ps, tap means within 43.4 ps,
           port registers' mean 664.2 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 -17.8, u_bank1 -0.6, u_bank2 -2.2,
           u_bank3 -6.2, core_clk_out -27.2
   groute: delay lines pass 2: axi_scan_delay 15 buffers, -11.7 ps, ref_scan_delay 21 buffers, -7.2 ps
   tns max -95826.36 / worst slack max -267.34 / worst slack min -55.29     (before repair)
   tns max -175.22 / worst slack max -58.82 / worst slack min 10.03         (after two repair rounds)

Against top-groute-23 (-85.5 ps, TNS -773 ps after repair) the migration unit's offer to pair path
no longer shows among the worst paths. The five worst start at input ports: ``host_rd_hdr[6]`` to
``bank_rd_valid[0]_reg`` (-58.8 ps), ``scan_in[13]`` and ``scan_in[14]`` into bank 3 (-47.2 and
-15.4 ps), ``fab_in_valid`` to ``u_passthrough.stage_valid_reg`` (-29.0 ps) and ``host_wr_valid``
to ``bank_wr_hdr[19]_reg`` (-9.1 ps). The clock stage's hold repair resized 610 cells, where that
of top-groute-23 inserted nothing (RSZ-0064). The balancing left ``core_clk_out`` 27.2 ps before its
aim and the tap means 43.4 ps apart, against 1.5 and 19.5 ps in top-groute-23; not traced.
