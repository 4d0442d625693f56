Bank sign-off 2: the bench at the bank level
============================================

``signoff run signoff/remap_bank.toml -j 3 --out build/signoff/bank_whole2`` ran every check in
both modes on the same routed bank as bank sign-off 1 (bank route 3), with the configuration of
commit c00c3ae, which lists the top's macro models and the bank's unread inputs. It shared the
machine with the top's placement and the bank's ECO and took just over four hours, most of it in
the timing checks. It ended SIGNOFF OPEN with 19 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, size, structure, design, lvs, crossings, equiv, placement, parasitics, corners,
       grid, rtl, drc and six more
     - pass
     - structure now passes with the 36 unread inputs listed
   * - slack
     - open
     - setup -11.9 ps at SS (61 endpoints, -255 ps), hold -2.2 ps at FF in both modes, as in
       bank sign-off 1
   * - electrical
     - open
     - 47 pins over the 320 ps slew limit at SS, worst 334 ps, in both modes
   * - bench
     - open
     - 12 of 15 items: ``clock/clk`` found the runs at 0.1 ns against the 1 ns of the bank's
       clock, and ``test=migration`` (a header held 2,210 cycles) and ``test=reset_other`` failed
   * - coverage, mutants, gatesim
     - open
     - ``test=migration`` failed in each, and ``test=reset_other`` in gatesim, on both netlists
   * - power, ir
     - open
     - the workload ran ``clk`` at 0.1 ns, so no power was given
   * - record
     - open
     - no row in runs/signoff.csv

Every bench-based miss has one cause. The top's testbench takes ``+period_ns`` as the reference
clock's period and runs the core clock at a tenth of it through the PLL model. At the bank level
the sign-off command passes the bank's own period, 1 ns, so the core clock ran at 0.1 ns, and the
runs that wait on the AXI port and the reference domain ran out of their cycle bounds. Each of
the bank's runs in its design file now passes ``+period_ns=10`` ahead of the command's own, and
``[power] workload`` names that run. ``signoff run --only lock,design`` passed on the changed
files. The bench-based checks were still being rerun when this record was written.

``signoff run signoff/remap_bank.toml --only power,ir --out build/signoff/bank_power`` then ran the
workload with the reference period on the same layout. Power passed at 45.9 mW (33.9 mW of it in
the SRAMs and register files, 3.2 mW in the clock, 0.79 mW leakage, over a 12,930 ns workload),
and the static drop was 0.81% (5.7 mV) against the bank's 1% share, fed over its 31 M6 pin shapes
on each rail. Both are estimates, since the macros have typical views and their power is what
Liberty and the configuration state. The run ended FAIL only because the pending rows for power
and IR were still listed, and they are now removed.
