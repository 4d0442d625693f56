Top global route 26: the top rebuilt, and setup repair without buffer removal
============================================================================

The build folder was empty, so the bank's clock-stage views and the top up to global routing were
rebuilt from synthesis: ``make remap_bank-early-views`` and then ``make brodick_rmc-groute
BANK_VIEWS=build/remap_bank/views_cts BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=4``, from
the checkout of commit 2be0dbd, whose inputs up to global routing are those of commit 9ded307
(top-groute-25), beside the bank's detailed routing on eleven threads (bank-route-8). Synthesis to
the clock stage took 25 minutes (22:40 to 23:05) and global routing 78 minutes.

This rebuild repeated top-groute-25 in every figure that the stage prints: the same 6,808 scan
flops on 4 chains, 987,509 um of global route with no overflow, the same balancing (registers
655.7 to 730.6 ps, ``core_clk_out`` 18.9 ps before its aim), the same delay lines (16 and 22
buffers), setup -279.87 ps (TNS -97,431 ps) before repair and -111.71 ps (TNS -277.41 ps), hold
+2.79 ps after it. Figures are at SS on the global routes and are estimates.

Its worst path, ``scan_in[12]`` into bank 3's ``scan_in[0]``, was read on the clock stage's and the
global routing stage's databases by a script outside the tree (placement and global-route
estimates, SS):

.. code-block:: text

   clock stage     scan_in[12] -> input19601 (BUFx4f, x 2.5) -> wire22856 (BUFx16f, x 36.7)
                   -> wire22855 (BUFx16f, x 148.9) -> u_bank3/scan_in[0] (x 377.0); 362 ps of
                   slew at the bank's pin on 228 um
   global routes   wire22855 gone; wire22856 drives 64.2 fF to the bank's pin, guides on M2
                   (276 um), M4 (157 um) and M6 (273 um); 873.3 ps of slew, 290.2 ps of wire delay

Each of the stage's two repair rounds runs slew repair, then setup repair, which removed 26 and 10
buffers (RSZ-0059), then hold repair and an incremental global route. No step after the second
round's setup repair repairs slew, so the net that lost its buffer kept its slew.

This run then repeated the global routing stage (commit df4cc7b) with setup repair told to remove
no buffer (``-skip_buffer_removal``) and a last round that repairs slew alone on the final global
routes:

.. code-block:: text

   round 1   287 slew violations, 431 buffers; setup repair inserted 76 buffers; 47 hold buffers
   round 2   124 slew violations, 160 buffers; setup repair inserted 38 buffers; 64 hold buffers
   last      7 slew violations, 11 buffers in 7 nets
   after     setup -129.20 ps (TNS -766.49 ps), hold +9.83 ps; no overflow

   worst     scan_in[12] into u_bank3/scan_in[0]  -129.2 ps, now through five BUFx16f, 362 ps
             from the port to the bank's pin
             scan_in[13] into bank 3               -68.0 ps
             host_rd_hdr[6] to bank_rd_valid[0]    -67.1 ps
             scan_lockup_83 to a crossbar FIFO     -59.4 ps
             offer_count_q2 to pair_count_q        -59.3 ps

The net was buffered, but its path got worse, and so did the total: without buffer removal the
stage ended at -129.2 ps and -766 ps against -111.7 ps and -277 ps. The stage keeps buffer removal
and the last slew round (commit 4dbbf5e, top-groute-27).

The path's budget is short in itself: the data leave the port at 1,218.1 ps (the input delay of
500 ps on the reference register's clock at 718.1 ps) and are required at the bank's pin by
1,455.6 ps (arrival 1,584.8 ps, slack -129.2 ps), which leaves 237.6 ps for the buffers and some
375 um of wire from the west edge to bank 3.
