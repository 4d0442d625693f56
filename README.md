# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of the blocks it has seen, and moves hot blocks from a loaded channel to a quiet one
through two staging buffers. It is built in ASAP7 at a 1.0 GHz core clock as four hardened
`remap_bank` partitions under the `brodick_rmc` top, with 27 SRAMs and a PLL black box.

![Routed remap_bank](runs/remap_bank_routed.png)

The routed `remap_bank` (110 x 165 um core, run bank-route-4, before its ECO): the four way SRAMs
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

The bank was rebuilt from an empty build folder with lockup latches in its chains and routed with
no router marker (bank-route-4). Its ECO stage now survives the router's stop on a pin without
access, but its detailed routing held at 1,021 markers and was stopped. The bank's GDS and views
were therefore finished by hand from the routed layout without the ECO, following the make
recipes. On it, sign-off by groups (bank-signoff-3) passed DRC, LVS, routing, equivalence,
crossings, clocks and the constraint checks, and missed setup by 29.4 ps and slew in 94 pins. The
top was rebuilt to global
routing on the bank's early views and routed globally with no overflow, and its timing there was
diagnosed (top-groute-2): the core clock's latency grew from 249-747 ps to 648-2,088 ps, because
the clock mux had left the PLL's side and the tree's trunk wires ran up to 700 um between buffers.
The clock mux is now locked beside the PLL and the tree buffers its trunk every 60 um. With both,
a quick global route gave 261 to 1,402 ps, but the clock stage itself got worse (214 to 899 ps,
setup -301 ps), so the top's tree is still open. The top has no detailed route, GDS or sign-off
run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Hit latency without contention | at most 9 cycles | 8 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only bench`, CI in a clean clone | 8db3448 |
| Mutants over all modules (top's draw) | at least 26 of 30 | 28 | `signoff run --only mutants`, CI in a clean clone | 8db3448 |
| Mutants in control logic (top's draw) | at least 14 of 20 | 17 | `signoff run --only mutants`, CI in a clean clone | 8db3448 |
| Line and branch coverage | at least 90% each | 98.5% of lines, 97.7% of branches | `make ci-coverage`, CI in a clean clone | 8db3448 |
| Mutants, bank's own draw | at least 85% and 70% | 26 of 30, 18 of 20 (from 21 and 15) | bank-mutants-1 | 8db3448 |
| Bank cells after synthesis | planned 24,000 (ceiling 48,000) | 39,989, 8,660 um2 | bank-route-4 | 20b37d3 |
| Bank setup at SS, sign-off extraction | slack not negative | WNS -29.4 ps, TNS -696 ps (95 of 15,188 endpoints) | bank-signoff-3 | 20b37d3 |
| Bank hold at FF, sign-off extraction | slack not negative | +2.5 ps | bank-signoff-3 | 20b37d3 |
| Bank slew at SS, sign-off extraction | at most 320 ps | 94 pins over, worst 343.5 ps | bank-signoff-3 | 20b37d3 |
| Bank DRC, LVS, routing, equivalence, structure, crossings, placement, grid, clocks, constraints | pass | pass | bank-signoff-3 | 20b37d3 |
| Bank routing | no violation | 0 router markers after five passes | bank-route-4 | 20b37d3 |
| Bank SLVT share | at most 35% of cells | 0.6% (RVT 92.0%, LVT 7.3%) | bank-route-4 | 20b37d3 |
| Bank power and static IR drop (estimate) | IR drop at most 1% (bank's share) | 46.0 mW, 0.81% on VSS (5.7 mV), 0.70% on VDD | bank-signoff-3 | 20b37d3 |
| Top setup and hold at SS after the clock stage (estimate) | slack not negative | WNS -12.9 ps, hold +8.2 ps as the stage reported (-33.0 and -47.0 ps read afresh); -301.3 and -50.5 ps with the clock changes | top-groute-2 | 20b37d3, d2ed382 |
| Top global routing | no overflow | 0 overflows after 97 passes (2 h 34 min) | top-groute-2 | 20b37d3 |
| Top core clock latency on the global routes | no limit of its own | 648 to 2,088 ps; 261 to 1,402 ps with the clock changes (five passes, rough) | top-groute-2 | 20b37d3, d2ed382 |
| Channels between banks | at most 12 um | 10.03 um | top-place-2d | c8829bb |
| Scan shift through every chain | every chain | 4 of 4 (bank, in CI), 20 of 20 (top, with 96 lockup latches) | `make scan-sim-*` | 150fd61 |
| No unknown control output after reset | every control output | 19 of 19 | `make xstate-sim`, CI in a clean clone | 8db3448 |
| Top detailed routing, IR drop, DRC, LVS, flat timing | sign-off | not reached | | |

The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it (499 x 274 um against the planned 410 x 240).
Bank figures come from the layout that `make remap_bank-views` built with the scripts of commit
20b37d3 (bank-route-4). The scripts of this commit change the tree stage and the constraint check
that the bank shares with the top, so make rebuilds the bank from its tree stage. The top's
figures come from the scripts of commit 20b37d3 with the bank's early views, and the RTL changed
after them. Figures that rest on the SRAMs' typical-only views are estimates.

## Open items

- The bank's ECO (bank-route-4) repairs setup, hold and slew on the extracted layout, but its
  detailed routing of the touched nets and their neighbours held at 1,021 markers, nearly all M1
  and M2 spacing. The next attempt takes the wires off every signal net and keeps the guides.
  Until then the bank misses setup and slew as listed in signoff/pending.
- The bench now has a progress watchdog (6,000 cycles) and new phases that reach the bank's
  SECDED correction in every way, paced releases, counted hits from every queue place and offers
  with no hot block, so the bank's own mutant draw passes (bank-mutants-1). Coverage and gate-level
  simulation at the bank have not been rerun with it. Six survivors are judged equivalent or not
  observable at the ports, with reasons in that record.
- The top's core tree is open: the next run takes the two clock changes one at a time. Its first
  global routing took 97 passes, of which the first 50 ended with overflow while the root net kept
  its double-spacing rule. The gate-balancing buffers of the clock stage stand beside the tree net
  that they tap and drive nets of up to 950 um. The clock stage reports slack on constraints that it
  read before it balanced the gates. After that come the top's detailed routing, ECO, GDS, sign-off
  in both modes and flat timing (`make flat-timing`, written and seen to fail on two bad cases). The
  top's constraints now find each clock's mean arrival once, since reading them in flat timing had
  not finished within ten minutes; this has not been tried in flat timing yet.
- The bump feed points for the top's IR-drop check (signoff/brodick_rmc.sources.toml, written by
  `make brodick_rmc-sources`) have not been used by a sign-off run yet.
- The PLL's lock has no timing arc, and the constraints no longer put an arrival on its pin, so
  no path starts at it. The flow's constraint check leaves the first stage of its synchronizer
  unconstrained by name (`asynchronous_endpoints`) and fails on any other unconstrained endpoint,
  as it failed on this one before the name was listed. The early sign-off check of the top passes
  with it.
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
`build/`. In a clean clone of commit 8db3448, `.ci/run` passed in 46.1 minutes on a loaded machine (31.4 minutes for d2ed382), against an aim of
20. The coverage build and the top's bench build take about 30 minutes each, mostly the
single-threaded compile of the testbench, and run side by side. The top ends SIGNOFF PARTIAL,
with bench, mutants (28 of 30 and 17 of 20 caught) and coverage passed.
