Top global route 25: the synchronizer-ordered stitching, on fourteen threads
===========================================================================

``make brodick_rmc-route BANK_PLACE_VIEWS=build/remap_bank/views_cts THREADS=14`` from the checkout
at commit 9ded307, on the placement of the RTL of commit 42bc436 (the placement of top-groute-24's
inputs, kept in the build) and the clock-stage views of the bank, rebuilt at this commit and equal
byte for byte to the ones before. The scan stage ran again with the stitching of commit 6869b5a,
the same chains that the hand run of the scan stage had given (7 synchronizer stages, 5 of them
moved; each drives its next stage's scan input). Scan to the end of global routing took 1 h 12 min
(scan 1.5 min, tree 2 min, clock stage 5 min, global routing stage 64 min). Figures are at SS on the
global routes and are estimates.

.. code-block:: text

   scan     6,808 flops on 4 chains of 1,702, 124 lockup latches, 7 synchronizer stages ordered
   cts: 6769 registers from 549.6 to 580.6 ps, mean 563.2 ps
   cts: 3055 port registers from -13.4 to +17.4 ps of the mean
   cts      hold: 611 hold buffers, 578 cells resized, 122 buffers (setup)
   GRT: 0 overflow on every layer, 987,509 um, 36,947 nets, 6 min 59 s
   groute: balance pass 3, registers from 655.7 to 730.6 ps, mean 680.9 ps, tap means within 23.3 ps,
           port registers' mean 677.1 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 -3.6, u_bank1 +4.7, u_bank2 +6.9,
           u_bank3 -4.6, core_clk_out -18.9
   groute: delay lines pass 2: axi_scan_delay 16 buffers, -3.5 ps, ref_scan_delay 22 buffers, +4.8 ps
   tns max -97431.06 / worst slack max -279.87 / worst slack min -35.11     (before repair)
   tns max -277.41 / worst slack max -111.71 / worst slack min 2.79        (after two repair rounds)

The worst paths after repair start at input ports, as in top-groute-24: ``scan_in[12]`` into
bank 3's ``scan_in[0]`` at -111.7 ps, where the last wire, from a BUFx16f to the bank's pin, reads a
slew of 873.6 ps and a delay of 290.4 ps on 64 fF; ``scan_in[15]`` and ``scan_in[13]`` into bank 3 at
-56.9 and -41.3 ps; ``host_rd_hdr[6]`` to ``bank_rd_valid[0]_reg`` at -31.4 ps; and bank 3's
``bank_ready`` to ``u_ingress.rd_ready_q_reg`` at -14.0 ps. Hold is worst at
``bank_rd_hdr[70]_reg/D`` (+2.8 ps at FF). This run used fourteen threads where top-groute-24 used
two, so the two are not the same run of the same inputs; the stitching differs as well.
