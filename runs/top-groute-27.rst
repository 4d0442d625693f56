Top global route 27: a last slew round on the final global routes
=================================================================

``make brodick_rmc-groute BANK_VIEWS=build/remap_bank/views_cts
BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=4`` with the flow of commit 4dbbf5e, from the
clock stage of top-groute-26's rebuild (the same as top-groute-25's), beside the bank's ECO
(bank-route-8). The stage keeps setup repair's buffer removal and adds a round that repairs slew
alone after the second round's setup and hold repair and incremental route. It took 82 minutes
(02:13 to 03:35). Figures are at SS on the global routes and are estimates.

.. code-block:: text

   before    setup -279.87 ps (TNS -97,431 ps), hold -35.11 ps; balancing and delay lines as in
             top-groute-25
   round 1   287 slew violations, 431 buffers; setup repair removed 26 buffers
   round 2   163 slew violations, 205 buffers; setup repair removed 10 buffers; 74 hold buffers
   last      3 slew violations, 3 buffers in 3 nets
   after     setup -62.20 ps (TNS -227.90 ps), hold +2.79 ps; no overflow

   worst     scan_in[12] into u_bank3/scan_in[0]  -62.2 ps (-111.7 in top-groute-25)
             scan_in[15] into bank 3               -56.9 ps
             scan_in[13] into bank 3               -41.3 ps
             host_rd_hdr[6] to bank_rd_valid[0]    -31.4 ps
             u_bank3 to u_ingress.rd_ready_q       -14.0 ps

The last round buffered the net that setup repair had left with 873 ps of slew: ``scan_in[12]``
now reaches bank 3 through ``input19601``, ``wire22856`` and a new BUFx16f, with 250 ps of slew at
the bank's pin, and its path gained 49.5 ps. The other worst paths are those of top-groute-25,
unchanged. Against top-groute-25 setup rose from -111.7 to -62.2 ps and TNS from -277 to -228 ps;
hold is the same.

The scan inputs into bank 3 remain the worst paths: the data leave the port 500 ps after the
reference register's clock and must reach the bank's pin about 240 ps later, over some 375 um
(top-groute-26). This layout has not been routed in detail.
