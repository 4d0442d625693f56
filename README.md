# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of the blocks it has seen, and moves hot blocks from a loaded channel to a quiet one
through two staging buffers. It is built in ASAP7 at a 1.0 GHz core clock as four hardened
`remap_bank` partitions under the `brodick_rmc` top, with 27 SRAMs and a PLL black box.

![Routed remap_bank](runs/remap_bank_routed.png)

The routed `remap_bank` (110 x 165 um core, run bank-route-5, after its ECO): the four way SRAMs
stand against the west and east edges, the two sketch register files under the north edge, and all
signal pins on the south edge.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), its use in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst) and the testbench in
[doc/test_plan.rst](doc/test_plan.rst). Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The RTL is frozen: the last change gave copy reads a request
register of their own and host headers every fourth DDR port credit (review case C6), and later
changes need a reason from a report, a review case or a failing test. The testbench, the protocol
models, the scan shift simulation and the four-state reset simulation run, and line and branch
coverage reach 98.5% and 97.7% in CI.

The bank is routed and passes setup, hold and slew at sign-off (bank-route-5, bank-signoff-4).
Global routing now repairs it in two rounds with setup and slew margins, and its ECO routes every
net again on its global guides, with no router marker. Sign-off by groups on that layout passed
every check that it ran (timing, electrical, DRC, LVS, routing, equivalence, crossings, power and
IR drop) and gate-level simulation on both netlists. A whole run with `--record` on the same
layout (bank-signoff-5) then wrote the bank's figures to runs/signoff.csv and passed every check
but one: the mutant check caught 25 of 30 mutants over all modules against a bar of 26, where the
same bench and RTL had caught 26 in bank-mutants-1. Both lost catches had rested on traffic that the
start state decides. The bench now has a check aimed at each, and the bench and mutant check pass
with 26 of 30 and 18 of 20 (bank-mutants-2).

The top is routed twice, and its ECO has run only by hand. Its clock stage balances the clock
gates in groups and the bank clock pins by padded ways, and every clock sink is kept in the band
and the channel under the bank row, so that the tree's root and upper nets stay in the band
(top-groute-4). That run met setup within 0.5 ps at the clock stage and missed it by 113 ps after
two rounds of repair on the global routes. Routed with no router marker (top-route-1), it missed
setup by 203 ps and hold by 2.7 ps on the router's extraction, and the flow's ECO script, run on
it by hand, brought that to -134 ps and -1.3 ps (top-eco-1).

The second make run of the top (top-groute-6, scripts of commit 65cf331) adds the 320 ps output
slew limit and buffers the scan enable and test mode again at the tree stage. Its global routing
ended at -333 ps: hold repair stopped early in the first round, and the 788 hold buffers of the
second round cost setup. It routed with no router marker (top-route-2), at -312 ps of setup and
-60 ps of hold on the router's extraction. Its ECO stage was stopped before it
finished. The top has no GDS or sign-off run, and flat timing has not run.

The north ports are the main open problem. Their wires reach the band down the 10 um channels
between banks on M2 to M6, rather than over the banks on M7, because repair puts their buffers in
the channels. With those buffers taken out and the channels' lower layers closed, global routing
carried the north traffic on M7 (top-groute-5). A trial that buffers each north port
at its pin and in the band (top-groute-7, commit 5f163e7 on branch `north-port-buffers`) kept the
channels free and routed with no overflow, but ended the second repair round at -251 ps against
-171 ps without it, with the pass-through inputs worst, so it stays off main.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only bench`, CI in a clean clone | 65cf331 |
| Hit latency without contention | at most 9 cycles | 8 | `signoff run --only bench`, CI in a clean clone | 65cf331 |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only bench`, CI in a clean clone | 65cf331 |
| Mutants over all modules (top's draw) | at least 26 of 30 | 29 | `signoff run --only mutants`, CI in a clean clone | d098d9e |
| Mutants in control logic (top's draw) | at least 14 of 20 | 17 | `signoff run --only mutants`, CI in a clean clone | d098d9e |
| Line and branch coverage | at least 90% each | 98.5% of lines, 97.7% of branches | `make ci-coverage`, CI in a clean clone | 65cf331 |
| Mutants, bank's own draw | at least 85% and 70% | 26 of 30, 18 of 20 (from 21 and 15) | bank-mutants-1 | 8db3448 |
| Bank cells after synthesis | planned 24,000 (ceiling 48,000) | 39,983 | bank-signoff-4 | 32d16d4 |
| Bank setup at SS, sign-off extraction (estimate) | slack not negative | +4.7 ps | bank-signoff-4 | 32d16d4 |
| Bank hold, sign-off extraction (estimate) | slack not negative | +9.2 ps (FF) | bank-signoff-4 | 32d16d4 |
| Bank slew and capacitance, sign-off extraction | at most 320 ps | no pin over | bank-signoff-4 | 32d16d4 |
| Bank DRC, LVS, routing, equivalence, structure, crossings, placement, grid, macros, clocks, constraints | pass | pass | bank-signoff-4 | 32d16d4 |
| Bank gate-level simulation, synthesized and final netlists | every run | 24 of 24 | bank-signoff-4 | 32d16d4 |
| Bank routing and ECO | no violation | 0 router markers after the route and after the ECO | bank-route-5 | 32d16d4 |
| Bank SLVT share | at most 35% of cells | 1.0% (RVT 91.6%, LVT 7.3%) | bank-route-5 | 32d16d4 |
| Bank power and static IR drop (estimate) | IR drop at most 1% (bank's share) | 46.0 mW, 0.81% on VSS (5.7 mV), 0.70% on VDD | bank-signoff-4 | 32d16d4 |
| Bank mutants, whole run | at least 85% and 70% | 25 of 30 (83.3%), 17 of 20 | bank-signoff-5 | beee583 |
| Bank mutants, bench and mutants only | at least 85% and 70% | 26 of 30 (86.7%), 18 of 20 | bank-mutants-2 | 503640a |
| Bank line and branch coverage, whole run | at least 90% each | 99.5% and 98.4% | bank-signoff-5 | beee583 |
| Top setup and hold after the clock stage (estimate) | slack not negative | WNS -0.5 ps, hold +9.1 ps | top-groute-4 | a5b8a8d |
| Top global routing | no overflow | 0 after 16 passes | top-groute-4 | a5b8a8d |
| Top setup and hold on the global routes (estimate) | slack not negative | -581.8 and -187.3 ps before repair; -113.0 ps setup (TNS -2,180 ps) and +3.2 ps hold after two repair rounds | top-groute-4 | a5b8a8d |
| Top detailed routing | no violation | 0 router markers in 51 minutes | top-route-1 | a5b8a8d |
| Top setup and hold, routed, router's extraction (estimate) | slack not negative | -203.4 ps setup (TNS -11,290 ps), -2.7 ps hold; 331 pins over 320 ps of slew | top-route-1 | a5b8a8d |
| Channels between banks | at most 12 um | 10.03 um | top-place-2d | c8829bb |
| Scan shift through every chain | every chain | 4 of 4 (bank, in CI), 20 of 20 (top, with 96 lockup latches) | `make scan-sim-*` | 150fd61 |
| No unknown control output after reset | every control output | 19 of 19 | `make xstate-sim`, CI in a clean clone | 8db3448 |
| Top setup and hold after an ECO run by hand, extracted (estimate) | slack not negative | -134.1 ps setup (TNS -6,887 ps), -1.3 ps hold; 256 slew misses | top-eco-1 | c540bdb |
| Top setup and hold on the global routes, second make run (estimate) | slack not negative | -332.8 ps setup (TNS -9,787 ps), +6.4 ps hold after two repair rounds; 0 overflow after 25 passes | top-groute-6 | 65cf331 |
| Top setup and hold, second routing, router's extraction (estimate) | slack not negative | -311.6 ps setup (TNS -32,318 ps), -60.3 ps hold; 314 slew and capacitance misses; 0 router markers | top-route-2 | 65cf331 |
| Top GDS, IR drop, DRC, LVS, flat timing | sign-off | not reached | | |

The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it, and with the taller band, to 499.28 x 292.40 um against the planned
410 x 240. Bank figures come from the layout that `make remap_bank-views` built with the scripts of
commit 32d16d4 (bank-route-5); no bank input has changed since. The top's figures come from the
scripts of commits a5b8a8d (top-groute-4, top-route-1, top-eco-1) and 65cf331 (top-groute-5,
top-groute-6, top-route-2), on the routed bank's views.
Figures that rest on the SRAMs' typical-only views are estimates.

## Open items

- The top's timing after detailed routing (top-route-2): setup misses by 312 ps and hold by 60 ps,
  with 314 pins over the slew or capacitance limit. The DDR header outputs of bank column 1 run
  down the channel between banks 1 and 2 on M2 to M6 and reach their pins with up to 1,314 ps of
  slew, although the output ports carry a 320 ps limit. The scan inputs into bank 3 cross about
  400 um within their 500 ps budget (-220 ps), which needs a retiming register near the west pins.
  The DDR resets and the pass-through inputs miss by up to 138 ps, and migration-controller paths
  carry about 100 ps of clock skew. Hold misses end on the scan-out retiming flops and in the
  crossbar. Hold repair at global routing stops early in its first round and costs setup in its
  second (top-groute-6). Then come the ECO, GDS, sign-off in both modes and flat timing (`make
  flat-timing`, written and seen to fail on two bad cases).
- CI takes 31 to 58 minutes against an aim of 20, mostly the single-threaded compile of the
  testbench for the bench and coverage builds.
- Six survivors of the bank's mutant draw are judged equivalent or not observable at the ports,
  with reasons in bank-mutants-1.
- The bump feed points for the top's IR-drop check (signoff/brodick_rmc.sources.toml, written by
  `make brodick_rmc-sources`) have not been used by a sign-off run yet.
- With the routed bank's Liberty present, the top's early sign-off run fails: the first stage of
  the PLL lock synchronizer (`u_csr.u_sync_pll_lock.sync_stage[0]_reg/D`) is unconstrained in both
  modes, because the PLL's lock has no timing arc, and 6 of 21 exceptions match no path on the
  synthesized netlist, which has no scan chains. CI runs that check without the bank's views,
  where those items are not judged, and passes. Commits 62c85d1 and 2bb851d (branch
  `pll-lock-arc`) give lock an arc from `ref_clk` and derate the PLL's one-corner views by 10%.
  With them, the same early run passes `constrained` and `sdc`, and 4 exceptions, all on scan
  paths, still match no path on the synthesized netlist. They are not on main yet, since they
  change the top's constraints and so rebuild the top from its floorplan, and the layout of the
  current pass was built without them.
- The bank's mutant check now counts mutant 99 only as a run that ran out of time: its
  `counterexamples` run reports errors from cycle 54,169 on but carries on into the retake phase,
  past the command's time limit. The retake phase catches mutant 95 only if the migration
  controller takes the free staging buffer after a cancel, which the specification does not
  state.
- The testbench judges the specification's port-turn bound (16 headers) only for host headers that
  find their bank empty, whose arrival at the FIFO head follows from the hit pipeline, and it
  relies on the specification's pipeline for that instant. The copy read share (21 host headers
  plus one per three internal ones) is judged on every complete read phase. By reasoning, 22 host headers can pass with one or two
  internal headers in a phase, one over the specification's figure; no run has shown it. Only seed 1 has run
  with these checks, and the reference model's hit latency constant (7) differs from the
  specification's and the measured 8 cycles, which the latency run reports as a note.
- Review case C5 (a block hot with writes cancels its migration again and again) is not fixed and
  stays open in the frozen RTL.
- signoff/pending lists each check that does not pass yet, with its figure.

## Tools

The flow uses the installed Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off. `make model` also needs rumur (Debian package
`rumur`) and runs outside CI.

## Build and test

    make ci                  # the test command that continuous integration runs
    make model               # the two Murphi models, about four minutes
    make remap_bank-scan     # the bank through synthesis, floorplan, grid, placement and scan
    make check-remap_bank CHECK_STAGE=scan
    make brodick_rmc-scan    # the top, on the bank's views in BANK_VIEWS (default build/remap_bank/views)
    make remap_bank-early-views  # bank views from its clock stage, for BANK_VIEWS=build/remap_bank/views_cts
    make remap_bank-final remap_bank-views   # tree, repair, routing, fill, SPEF, GDS and the bank's views
    make brodick_rmc-final brodick_rmc-gds   # the same for the top
    make flat-timing         # both levels flat in sta, each mode at SS and FF
    make brodick_rmc-sources # the bump feed points for the top's IR-drop check, from its grid
    make signoff             # every level to GDS, the sign-off command at each, and the own checks
    make scan-sim-remap_bank scan-sim-brodick_rmc xstate-sim

`make ci` runs `signoff run` with lock, design, bench and mutants at the top, coverage at the top,
lock and design at the bank, the bank flow through scan stitching
with its floorplan and scan check and the check's bad cases, the scan shift simulation of the bank
and the reset simulation with their bad cases, and `signoff run --early` on the placed bank and the
synthesized top. Stages are redone when the content of their inputs changes. Outputs go to
`build/`. In a clean clone of commit 65cf331, `.ci/run` passed in 58.4 minutes on a machine busy
with a top run, and in 64.8 minutes for d098d9e, which is commit ecc6373 with the two PLL lock
commits (31.4 minutes for d2ed382 on a quieter machine), against an aim of 20. The coverage
build and the top's bench build take 30 to 50 minutes each, mostly the single-threaded compile of
the testbench, and run side by side. The top ends SIGNOFF PARTIAL,
with bench, mutants (29 of 30 and 17 of 20 caught at d098d9e) and coverage passed.
