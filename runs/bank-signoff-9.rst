Bank sign-off 9: whole run at commit 9ded307, SIGNOFF PASS
==========================================================

``signoff run signoff/remap_bank.toml -j 4 --record --out build/signoff/bank_s9`` from the checkout
at commit 9ded307, at nice 10 beside the top's scan, clock, global and detailed routing stages, in
1 h 55 min. The layout is the bank's build of bank-route-7 (final, GDS and views of the flow of
commit cfa0d5d). Since then only the scan stage's scripts changed (flow/scan.tcl and
flow/scan_order.tcl, commit 6869b5a), which order synchronizer stages and leave the bank, which has
none, alone: the scan stage run again at this commit gave 7,291 scan flops whose scan inputs are fed
by the same flops as in the finished bank's netlist (each scan input traced back through buffers,
inverters and lockup latches on both databases by a script outside the tree; no pair differs), and
the bank's clock-stage views rebuilt from it are equal byte for byte to those before. The bank's
groute, route, ECO and finish stages were not run again at this commit. Timing figures rest on the
typical-only SRAM views and are estimates.

.. code-block:: text

   PASS  lock, size, structure, design, grid, lvs, placement, parasitics, electrical,
         slack, corners, crossings, equiv, routing, exceptions, constrained, clocks, sdc,
         power, macros, bench, ir, coverage, gatesim, drc, rtl, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.006627 hold_slack_ns=0.010044 power_mw=45.933 synth_cells=40355
            cell_area_um2=6233.8 wire_length_um=3.0506e+05 timed_endpoints=38229
   ir       0.814% (VSS), 0.703% (VDD)
   mutants  27 of 30 caught over all modules, 17 of 20 in control logic
   SIGNOFF PASS remap_bank: 28 passed

Every figure written to runs/signoff.csv equals that of bank-signoff-8. The control survivors are
mutants 92, 105 and 110 (bank-signoff-8's draw on the same RTL let 92, 104 and 105 through); 110
holds ``state[s] == WATCH_IDLE`` at 1 in the watch unit's slot block selection. No test was added
for it in this run.
