# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of the blocks it has seen, and moves hot blocks from a loaded channel to a quiet one
through two staging buffers. It is built in ASAP7 at a 1.0 GHz core clock as four hardened
`remap_bank` partitions under the `brodick_rmc` top, with 27 SRAMs and a PLL black box.

![Routed remap_bank](runs/remap_bank_routed.png)

The routed `remap_bank` (110 x 165 um core, run bank-route-3): the four way SRAMs stand against the
west and east edges, the two sketch register files under the north edge, and all signal pins on
the south edge.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), its use in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst) and the testbench in
[doc/test_plan.rst](doc/test_plan.rst). Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The RTL is complete at full size, and the testbench, the protocol
models, the scan shift simulation and the four-state reset simulation run; line and branch
coverage reach 98.5% and 97.7% in CI. The bank is routed and streamed to GDS with no routing
violation and has had two whole sign-off runs. Its timing and slew ECO is written as a stage of
the flow, and its detailed routing does not yet finish. The top is placed with its logic in
the band, scan-stitched with lockup latches, clock-tree built and globally routed with no
overflow. Its timing after global routing, its detailed routing, GDS and sign-off are open.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 2.00 | `signoff run --only bench` in CI | 150fd61 |
| Hit latency without contention | at most 9 cycles | 8 | `signoff run --only bench` in CI | 150fd61 |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only bench` in CI | 150fd61 |
| Mutants over all modules | at least 26 of 30 | 28 | `signoff run --only mutants` in CI | 150fd61 |
| Mutants in control logic | at least 14 of 20 | 17 | `signoff run --only mutants` in CI | 150fd61 |
| Line and branch coverage | at least 90% each | 98.5% of lines, 97.7% of branches | `make ci-coverage` in CI | 150fd61 |
| Bank cells after synthesis | planned 24,000 (ceiling 48,000) | 39,983 at `HOT_ENTRIES` 8, 62 clock gates | bank-signoff-1 | 27c1ace |
| Bank setup at SS, extracted | slack not negative | WNS -11.9 ps, TNS -255 ps (61 endpoints) | bank-signoff-2 | 27c1ace |
| Bank hold at FF, extracted | slack not negative | -2.2 ps (3 endpoints) | bank-signoff-2 | 27c1ace |
| Bank slew at SS, extracted | at most 320 ps | 47 pins over, worst 334 ps | bank-signoff-2 | 27c1ace |
| Bank routing and DRC | no violation | 0 router markers, sign-off DRC and LVS pass | bank-route-3, bank-signoff-2 | 27c1ace |
| Bank power and static IR drop (estimate) | IR drop at most 1% (bank's share) | 45.9 mW, 0.81% (5.7 mV) | bank-signoff-2 | 27c1ace |
| Bank SLVT share | at most 35% of cells | 0.6% (RVT 92.3%, LVT 7.1%) | bank-route-3 | 27c1ace |
| Top setup at SS after scan stitching, ideal clocks (estimate) | within 5% of 1.0 ns | WNS -9.0 ps, TNS -78 ps | top-groute-1 | 150fd61 |
| Top setup and hold at SS after the clock tree and repair (estimate) | slack not negative | WNS +1.8 ps, hold +1.8 ps | top-groute-1 | 150fd61 |
| Top global routing | no overflow | 0 overflows | top-groute-1 | 150fd61 |
| Channels between banks | at most 12 um | 10.03 um | top-place-2d | c8829bb |
| Scan shift through every chain | every chain | 4 of 4 (bank, in CI), 20 of 20 (top, with 96 lockup latches) | `make scan-sim-*` | 150fd61 |
| No unknown control output after reset | every control output | 19 of 19 | `make xstate-sim` in CI | 150fd61 |
| Top detailed routing, IR drop, DRC, LVS, flat timing | sign-off | not reached | | |

The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it (499 x 274 um against the planned 410 x 240).
Bank figures come from its routed layout, built from the scripts of commit 27c1ace with the
clock stage before it was split into tree and repair (bank-route-3). The scripts of this commit
also put lockup latches into the bank's chains (108 in the CI build), which that layout lacks.
The top's figures come from the scripts of commit 150fd61 run stage by stage, with the bank
represented by the views of its global route. Figures that rest on the SRAMs' typical-only views
are estimates.

## Open items

- The bank's second whole sign-off run (bank-signoff-2) passed 19 checks, among them DRC, LVS,
  routing, equivalence, RTL match, crossings and structure. Slack and electrical fail with the
  figures above. Every bench-based check (bench, coverage, mutants, gatesim, power, IR) failed
  because the top's testbench read the bank's 1 ns as its reference period and ran the core
  clock at 0.1 ns. The bank's runs now pass the reference period. Power and IR drop then passed
  on their own; bench, coverage, mutants and gatesim have not been rerun.
- The bank's ECO stage (bank-eco-1) repairs setup, hold and slew on the extracted routed layout
  and routes the touched nets again. Its three attempts failed: extraction in the same session
  dropped the router's patches, and then the detailed router stopped twice on a pin with no access
  point (DRT-1231) after 586 and 1,433 markers. `make remap_bank-final`, which reads the ECO's
  database, has therefore not run through it.
- The top's timing after global routing has not been read yet. The first estimate from the
  global routes gave a worst setup slack of -1,170 ps and hold of -546 ps at the point where
  repair starts, far from the +1.8 ps after the clock stage, and its cause (most likely the
  routed clock nets) is not diagnosed. The top has no detailed route, GDS or sign-off run, so flat
  timing (`make flat-timing`, written and seen to fail on two bad cases) has not run on real
  parasitics. On estimated inputs, `sta` did not finish reading the constraints within ten
  minutes with the generated clock on `core_clk_out`.
- The bump feed points for the top's IR-drop check (signoff/brodick_rmc.sources.toml, written by
  `make brodick_rmc-sources`) have not been used by a sign-off run yet.
- RTL freeze is not declared, because the top's timing after routing may still call for RTL
  changes and review case C5 is not fixed.
- A random-start run fails that the CI seeds do not reach: `migration` with
  `+verilator+seed+5 +verilator+rand+reset+2 +seed=5` holds a header for 2,261 cycles against the
  testbench's bound of 2,000. The crossbar port gives every freed credit to copy headers through
  a read phase of 1,061 cycles, as the specification's copy priority says, and the specification
  gives host headers no turn at the port. Either the specification and the port give them one, or
  the bound for headers behind a copy is derived again. The same seed in the default-optimisation
  build fails with 35 host headers on the source port during a read phase, against the
  testbench's limit of 32, which is not diagnosed.
- Review case C5 (a block hot with writes cancels its migration again and again) is not fixed.
- The early check of the top fails on the input delay that the constraints put on the PLL's lock
  pin, which has no timing arc.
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
`build/`. In a clean clone of commit 150fd61, `.ci/run` passed in 42.8 minutes, against an aim of
20. The coverage build and the top's bench build take about 35 minutes each, mostly the
single-threaded compile of the testbench, and run side by side. The top ends SIGNOFF PARTIAL,
with bench, mutants (28 of 30 and 17 of 20 caught) and coverage passed, and the early lock-pin
item open as listed in signoff/pending.
