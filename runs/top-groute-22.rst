Top global route 22: the output budgets widened by the forwarded clock's spread
==================================================================================

Commit f18cf3a's scripts and constraints (each restated output delay against ``core_clk_out``
widened by the forwarded clock's spread from early to late arrival at its driving pin) on the RTL
of commit 7e2879e, before the mends of top-groute-20. ``make brodick_rmc-groute THREADS=4`` from
the clock tree stage on the bank's clock-stage views of bank-route-6, in a checkout of its own.
Figures are at SS on the global routes unless named otherwise, and are estimates.

.. code-block:: text

   forwarded clock: 2774 delays on 603 inputs and 784 outputs restated against core_clk at
                    core_clk_out_buffer/Y, outputs widened by 70.1 ps for setup and 45.3 ps for hold
   cts: Found 399 endpoints with hold violations. Inserted 1126 hold buffers.
   groute: balance pass 3, registers from 672.6 to 744.9 ps, mean 724.4 ps, tap means within 23.3 ps,
           port registers' mean 722.8 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 -9.3, u_bank1 +5.2, u_bank2 +0.2,
           u_bank3 +8.6, core_clk_out +3.2
   groute: delay lines pass 2: axi_scan_delay 18 buffers, +1.8 ps, ref_scan_delay 24 buffers, +14.7 ps
   tns max -319697.94 / worst slack max -543.23 / worst slack min -31.19     (before repair)
   tns max -921.61 / worst slack max -66.25 / worst slack min 10.11          (after two repair rounds)

Setup misses by 66.3 ps inside the block after repair. One-corner timing sessions read on the saved
database met every changed port budget (the worst, +31.0 ps, on the DDR ports), put
``core_clk_out`` 2.6 ps after the port registers' mean arrival at SS and 7.5 ps before it at FF,
and read shift hold at -21.8 ps at SS, from ``scan_en`` to two scan-enable pins of the register
block. The clock stage added 1,126 hold buffers for 399 endpoints, where top-groute-20's clock
stage, with the outputs not yet widened, found 153 endpoints and added none (its repair stopped
with RSZ-0064 at -11.8 ps); whether the widened hold budgets make the flow repair more than
sign-off needs has not been traced. This run's slack rests on the RTL before the mends; its
figures are superseded by the layout run that follows it.
