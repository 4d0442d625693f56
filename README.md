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

The top is routed once, and its ECO has run only by hand. Its clock stage balances the clock gates in groups and
the bank clock pins by padded ways, and every clock sink is now kept in the band and the channel under the bank
row, so that the tree's root and upper nets stay in the band (top-groute-4). The clock stage then
met setup within 0.5 ps, and after two rounds of repair on the global routes setup misses by
113 ps (TNS -2.2 ns, from -14.3 ns in top-groute-3) with hold met. The worst paths are DDR port
outputs whose global routes run down the channels between banks on M2 to M6 rather than over the
banks on M7. That database was then routed in detail with no router marker in 51 minutes
(top-route-1), and on the router's extraction setup misses by 203 ps (TNS -11.3 ns) and hold by
2.7 ps, with 331 pins over the slew limit. The flow's ECO script, run on it by hand, brought
setup to -134 ps and hold to -1.3 ps (top-eco-1), with the pass-through inputs now worst. The top
has no GDS or sign-off run, and flat timing has not run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Hit latency without contention | at most 9 cycles | 8 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Mutants over all modules (top's draw) | at least 26 of 30 | 28 | `signoff run --only mutants`, CI in a clean clone | 8db3448 |
| Mutants in control logic (top's draw) | at least 14 of 20 | 17 | `signoff run --only mutants`, CI in a clean clone | 8db3448 |
| Line and branch coverage | at least 90% each | 98.5% of lines, 97.7% of branches | `make ci-coverage`, CI in a clean clone | 8db3448 |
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
| Top GDS, IR drop, DRC, LVS, flat timing | sign-off | not reached | | |

The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it, and with the taller band, to 499.28 x 292.40 um against the planned
410 x 240. Bank figures come from the layout that `make remap_bank-views` built with the scripts of
commit 32d16d4 (bank-route-5); no bank input has changed since. The top's figures come from the
scripts of commit a5b8a8d, on the routed bank's views.
Figures that rest on the SRAMs' typical-only views are estimates.

## Open items

- The top's timing after detailed routing (top-route-1): setup misses by 203 ps in four families.
  The DDR port outputs of bank column 1 run down the channel between banks 1 and 2 on M2 to M6
  (output ports now carry a 320 ps slew limit, commit c540bdb, not yet routed). The scan inputs
  into bank 3 cross about 400 um within their 500 ps budget, which needs a retiming register near
  the west pins. The pass-through data registers miss by up to 91 ps, and migration-controller
  paths carry about 100 ps of clock skew. Slew misses also stand on the scan-enable pins of the
  registers moved out of the channels and on the clock multiplexers' `test_mode` inputs, nets that
  repair leaves alone while the constraints hold them constant (the tree stage buffers both
  again from commit bf76b5b, not yet routed). Then come the ECO, GDS, sign-off in
  both modes and flat timing (`make flat-timing`, written and seen to fail on two bad cases).
- CI takes 31 to 47 minutes against an aim of 20, mostly the single-threaded compile of the
  testbench for the bench and coverage builds.
- Six survivors of the bank's mutant draw are judged equivalent or not observable at the ports,
  with reasons in bank-mutants-1.
- The bump feed points for the top's IR-drop check (signoff/brodick_rmc.sources.toml, written by
  `make brodick_rmc-sources`) have not been used by a sign-off run yet.
- With the routed bank's Liberty present, the top's early sign-off run fails: the first stage of
  the PLL lock synchronizer (`u_csr.u_sync_pll_lock.sync_stage[0]_reg/D`) is unconstrained in both
  modes, and 6 of 21 exceptions match no path on the synthesized netlist, which has no scan chains.
  CI runs that check without the bank's views, where those items are not judged, and passes.
- The PLL's lock has no timing arc, and the constraints no longer put an arrival on its pin, so
  no path starts at it. The flow's constraint check leaves the first stage of its synchronizer
  unconstrained by name (`asynchronous_endpoints`) and fails on any other unconstrained endpoint,
  as it failed on this one before the name was listed. The early sign-off check of the top passes
  with it only while the bank's views are absent (see the item above).
- The testbench's bounds for host headers behind a copy (2,000 cycles, 32 headers a read phase)
  are looser than the ones that the specification now derives (16 headers at a FIFO head, 21 a
  read phase).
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
`build/`. In a clean clone of commit 32d16d4, `.ci/run` passed in 47.2 minutes on a loaded machine (31.4 minutes for d2ed382 on a quieter one), against an
aim of 20. The coverage build and the top's bench build take about 30 minutes each, mostly the
single-threaded compile of the testbench, and run side by side. The top ends SIGNOFF PARTIAL,
with bench, mutants (28 of 30 and 17 of 20 caught) and coverage passed.
