Top global route 21: the delay lines ahead of the AXI and reference multiplexers, measured on a fully timed design
=================================================================================================================

Commit ccd5bfd's scripts and constraints (the port budgets against ``core_clk_out`` and
``axi_aclk`` at their pins, the delay lines on the scan inputs of the AXI and reference clock
multiplexers, measured after a full timing update) on the RTL of commit 7e2879e, before the
mends of top-groute-20. ``make brodick_rmc-groute THREADS=4`` on the bank's clock-stage views of
bank-route-6, in a checkout of its own. Figures are at SS on the global routes and are estimates.

.. code-block:: text

   tree: 12 BUFx2 on the scan input of u_clock_reset.u_axi_clock_mux.u_mux
   tree: 12 BUFx2 on the scan input of u_clock_reset.u_ref_clock_mux.u_mux
   groute: balance pass 3, registers from 676.3 to 742.0 ps, mean 711.7 ps, tap means within 21.1 ps,
           port registers' mean 711.8 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 +3.4, u_bank1 -4.0, u_bank2 +3.6,
           u_bank3 +6.4, core_clk_out -12.5
   groute: delay lines pass 1: axi_scan_delay +5 (33.3 ps a buffer), ref_scan_delay +11 (27.8 ps a buffer);
           scan clock at the trees' registers against the core's: axi_scan_delay 17 buffers, -12.0 ps,
           ref_scan_delay 23 buffers, -1.5 ps
   groute: delay lines pass 2: axi_scan_delay +0, ref_scan_delay +0 (unchanged)
   worst slack max -298.69 / worst slack min -42.03      (before repair)
   worst slack max -89.92 / worst slack min 10.01        (after two repair rounds)

With the lines on the multiplexers' scan inputs, the stage lengthened them to 17 and 23 buffers,
and in shift the scan clock reaches the AXI and reference registers 12.0 ps and 1.5 ps before the
core registers' mean on the global routes. Functional ``axi_aclk`` and ``ref_clk`` pass no line. The
functional figures after repair (-89.9 ps setup, +10.0 ps hold) are those of an earlier run of the
same checkout whose measurement printed +inf, since the lines lie only on the scan clock's way; the
full log of this run was overwritten by a later run of the same checkout, and the lines above were
read from it before that. This run's slack rests on the RTL before the mends and is superseded for
the functional figures by top-groute-20.
