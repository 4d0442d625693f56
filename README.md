# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of the blocks it has seen, and moves hot blocks from a loaded channel to a quiet one
through two staging buffers. It is built in ASAP7 at a 1.0 GHz core clock as four hardened
`remap_bank` partitions under the `brodick_rmc` top, with 27 SRAMs and a PLL black box.

![Finished brodick_rmc](runs/brodick_rmc_final.png)

The finished top of run top-route-3, of commit 4950600 (drawn by `scripts/layout_picture.py`): the four banks in a row in the north
half, the band of top logic below them, and the PLL in the south-west corner. The routed bank is
drawn in runs/remap_bank_routed.png, and the detailed route of top-groute-25 (top-route-7, of the current RTL, whose database is lost) in runs/brodick_rmc_route7.png.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), its use in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst) and the testbench in
[doc/test_plan.rst](doc/test_plan.rst). Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The RTL now drains a bank's filled miss entries round-robin, closes a
miss entry to new headers once it drains, keeps a block's headers out of the hold buffer while its
watch slot releases, keeps the free frames as four linked lists in one list of 64, leaves the
migration controller's own requests out of the channel load, and registers each bank's offer a
second time beside the migration controller's pick (commit 42bc436). The functional constraints
budget the host link, DDR, migration and fabric ports against `core_clk_out` at its pin and the AXI
ports against `axi_aclk` at its pin, and the scan clock's delay lines stand ahead of the AXI and
reference clock multiplexers, so that functional clocks pass none. The bench passes every run, the
runs added for the mended faults among them, at every seed point (`make bench-seeds`, 162 of 162 on
the RTL of commit 42bc436). The `latency` run requires every bank's uncontended hit to take the
specification's 8 cycles, not only at most 9, and fails on the bank queue without its bypass
(tests/cases/bench_queue_no_bypass.patch); on the RTL it passes at all nine seed points with 8
cycles in every bank (`make bench-seeds BENCH_TESTS=latency` at commit 0eea6e9). The scan stage
puts each synchronizer's first stage on its chain just before its second stage (commit 6869b5a):
on the top's placement of the current RTL the stitching of commit cfa0d5d ended chain 1 on the
core request synchronizer's first stage, which the sign-off crossings check refuses, and `signoff
run --only crossings` on the scan database with this stitching passes 14 of 14 items, against 13
of 14 with the old one. The top's routed layout of top-route-7 has this stitching; no finished
layout has it yet.

The bank is laid out with these changes and signed off: rebuilt from synthesis with the inputs of
commit 9ded307 and routed with no marker, its ECO routed again only the nets of the 43 cells it
changed, and every stage's figures equal those of bank-route-7 (bank-route-8); the whole sign-off
run of bank-route-7's layout at commit 9ded307 passed with every recorded figure unchanged
(bank-signoff-9: setup +6.6 ps at SS, hold +10.0 ps at FF, estimates). The top's global routing
stage has changed since (commit df4cc7b) in options that only the top sets, but the file is among
the bank's stage inputs, so make would route the bank again; the top's ECO and GDS are to be given
copies of the bank's views and GDS (`BANK_VIEWS=build/bank_routed/views`, and `top_gds` naming
build/bank_routed/final.gds beside the cell layouts).

The top of the current RTL and flow is globally routed, not routed in detail. The database of
top-route-7 (the detailed route of top-groute-25, no marker) was lost with the build folder. The
top was rebuilt from synthesis on the bank's clock-stage views and repeated top-groute-25 in every
figure; its worst path, `scan_in[12]` into bank 3 at -111.7 ps, had lost a wire buffer to setup
repair after the stage's last slew repair and drove 340 um with 873 ps of slew (top-groute-26).
The stage now repairs slew once more on the final global routes: no overflow, setup -62.2 ps (TNS
-228 ps, the scan inputs into bank 3) and hold +2.8 ps (top-groute-27). Setup repair without buffer
removal was worse (-129.2 ps, TNS -766 ps, top-groute-26). The top has no detailed route, ECO,
finish, GDS, whole sign-off run or flat timing on the current RTL. The last finished layout of the
top is that of top-route-4, of commit 8e608fe; its whole sign-off run (top-signoff-5) is of the
RTL and constraints before these changes, and the top's sign-off figures in the table below come
from it. Flat timing last ran on top-final-1 and failed (top-flat-1, top-flat-2); it stands as a
pending row. `make signoff` has not yet run from a clean checkout to both levels' GDS.

## Targets

Figures of the last run that measured each target, with its commit. Figures that rest on the SRAMs'
typical-only views are estimates. The run history is in [runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only lock,design,bench,mutants` on the RTL of 42bc436 | 42bc436 |
| Hit latency without contention | at most 9 cycles | 8 | `signoff run --only lock,design,bench,mutants` on the RTL of 42bc436 | 42bc436 |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only lock,design,bench,mutants` on the RTL of 42bc436 | 42bc436 |
| Every bench run at seeds 1 to 8 and from all ones | every run | 162 of 162 (18 runs) | `make bench-seeds` on the RTL of 42bc436 | 42bc436 |
| Mutants over all modules (top's draw) | at least 26 of 30 | 29 | `signoff run --only lock,design,bench,mutants` on the RTL of 42bc436 | 42bc436 |
| Mutants in control logic (top's draw) | at least 14 of 20 | 17 | `signoff run --only lock,design,bench,mutants` on the RTL of 42bc436 | 42bc436 |
| Line and branch coverage | at least 90% each | 98.9% and 98.1% | `make ci-coverage` on the RTL of 42bc436 | 42bc436 |
| Bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, every recorded figure equal to bank-signoff-8's (on bank-route-7's layout; bank-route-8 repeats its figures) | bank-signoff-9 | 9ded307 |
| Bank setup and hold, sign-off extraction (estimate) | slack not negative | +6.6 ps at SS, +10.0 ps at FF | bank-signoff-9 | 9ded307 |
| Bank IR drop (estimate) | at most 1% | 0.81% (VSS), 0.70% (VDD) | bank-signoff-9 | 9ded307 |
| Bank mutants (bank's draw) | at least 85% of all, 70% of control | 27 of 30 and 17 of 20 | bank-signoff-9 | 9ded307 |
| Bank die area | at most 18,810 um2 | 18,802.4 um2 | bank-signoff-8 | bba19b4 |
| Bank cells | at most 48,000 | 40,355 after synthesis | bank-signoff-8 | bba19b4 |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 passed, on the RTL and constraints before the mends: routing failed only on its pending row (no marker; row removed); slack, clocks and electrical open | top-signoff-5 | 8e608fe |
| Top setup, sign-off (estimate) | slack not negative | -128.6 ps at SS (132 endpoints), met at TT and FF; output setup -288.1 ps (7 scan outputs, fixed since on the global routes) | top-signoff-5 | 8e608fe |
| Top setup and hold at the clock stage, new RTL (estimate) | slack not negative | -13.4 ps (TNS -33 ps), hold +5.1 ps | top-groute-11 | 1d209a1 |
| Top global routing | no overflow | 0 | top-groute-27 | 4dbbf5e |
| Top detailed routing | no router marker | 0 markers on top-groute-25's global routes (database lost); the current flow's layout is not routed in detail | top-route-7 | 9ded307 |
| Top setup and hold after the ECO's repair (estimate) | slack not negative | -29.4 ps on 3 endpoints (scan inputs into bank 3), hold +10.0 ps, on top-route-7; the ECO's routing did not finish | top-eco-5 | 9ded307 |
| Top setup and hold on the global routes (estimate) | slack not negative | -62.2 ps (TNS -228 ps, scan inputs into bank 3) and +2.8 ps after repair, on the bank's clock-stage views | top-groute-27 | 4dbbf5e |
| Top registers' core clock on the global routes (estimate) | reported | 656 to 731 ps after the stage's balancing, `core_clk_out` 18.9 ps before its aim | top-groute-27 | 4dbbf5e |
| Top hold, sign-off (estimate) | slack not negative | -2.3 ps at FF (functional, 1 endpoint), -13.0 ps at FF (shift, 3 endpoints) | top-signoff-5 | 8e608fe |
| Top port registers' clock, sign-off | within 50 ps of their mean | within, in functional mode; scan clock 573 ps against 500 in shift (no AXI delay line in that layout; the trees within 12 ps on the global routes of top-groute-21) | top-signoff-5 | 8e608fe |
| Top port registers' clock at the clock stage (estimate) | within 50 ps of their mean | -14.6 to +29.8 ps | top-groute-11 | 1d209a1 |
| Top slew, sign-off | at most 320 ps | 161 pins over, worst 558 ps (north wires down the channels, closed to them since); every port buffered | top-signoff-5 | 8e608fe |
| Top IR drop, sign-off (estimate) | at most 2% | 1.63% VDD, 1.55% VSS, 0.55% VDDA | top-signoff-5 | 8e608fe |
| Top IR drop at the grid stage, derived grid (estimate) | at most 2% | 1.63% VDD, 1.54% VSS, 0.55% VDDA | top-grid-1 | f5e8e05 |
| Top die area | at most 148,000 um2 | 145,989 um2 | top-signoff-3 | b02111a |
| Top cells | at most 36,000 | 26,825 after synthesis | top-groute-25 | 9ded307 |
| Top power at the workload (estimate) | reported | 219.2 mW | top-signoff-5 | 8e608fe |
| Scan shift through every chain | every chain | 4 of 4 (bank, in CI), 20 of 20 (top) | `make scan-sim-*` | 150fd61 |
| No unknown control output after reset | every control output | 19 of 19 | `make xstate-sim`, CI | 8db3448 |

## Open items

Each check that the sign-off command fails stands on signoff/pending with its figure. The rows
describe the last whole sign-off run of the top (top-signoff-5), which is of the RTL and
constraints before the mends above. In plain words:

- Layout of the mended design: the bank is finished and signed off (bank-route-8 repeats
  bank-route-7, bank-signoff-9). The top of the current RTL and flow is globally routed
  (top-groute-27); its detailed route (about 1 h 45 min on 14 threads in top-route-7), ECO against
  the routed bank's views, finish, GDS, a whole sign-off run and flat timing in both modes are
  still to run. The top's detailed routing (28.9 GB in top-route-7) and the bank's (up to 21.6 GB)
  do not fit side by side in this machine's 47 GB, so the top waits for the bank.
- The ECO's routing: with the untouched nets' wires kept, every try of top-eco-4 and top-eco-5
  stopped on pins without an access point (DRT-1231), on cells and nets that the ECO had not
  changed. The routing step now takes the wires off every net and routes the whole layout again
  from the repair's guides; that form has not yet routed a layout, and a try of it is expected to
  take about as long as the first route (1 h 42 min on 14 threads in top-route-7). The bank keeps
  the one-session stage of bank-eco-2, under which its signed-off layout was made.
- Holding the untouched nets as special wires while the ECO routes (bank-eco-3) rerouted 40 nets
  of the bank in 14 minutes with no marker, but the bank's real ECO kept 6 shorts against held
  wires, and every net released for a second round stopped the router with DRT-0218 (guide not
  connected to design). The cause is not found, and the stage does not use the method.
- Setup inside the top: the scan inputs `scan_in[12]`, `[15]` and `[13]` into bank 3 miss by
  -62.2, -56.9 and -41.3 ps on the global routes (top-groute-27), and the ECO's repair on the
  routed wires of top-route-7 left them at -29.4 ps (top-eco-5). The functional constraints time
  them against the core clock with an input delay of 500 ps, which leaves about 240 ps from the
  scan pins on the west edge to bank 3's pins some 375 um east (top-groute-26). Next come
  `host_rd_hdr[6]` (-31.4 ps) and bank 3's `bank_ready` (-14.0 ps). The balancing on these global
  routes left `core_clk_out` 18.9 ps before its aim; not traced.
- Flat timing: `make flat-timing` last ran on the layout of top-final-1 and failed (functional setup
  -261.0 ps at SS, mostly on paths across a bank's edge, functional hold -19.2 ps and shift hold
  -242.7 ps), under the pending row `flat-timing`. It has not run on a later layout.

- Slack at the top: functional setup missed by 129 ps at SS on 132 endpoints (the migration write
  data, the offer-to-pair path, north outputs and the crossbar FIFOs into the DDR header registers),
  output setup by 288 ps on 7 scan outputs, functional hold by 2 ps and shift hold by 13 ps at FF
  (top-signoff-5). The scan outputs are fixed on the global routes of top-groute-18 (-104.8 ps, TNS
  -256 ps there); no layout with the fix is routed yet.
- Clocks at the top: in shift the scan clock reached 167 port registers more than 500 ps from their
  mean (top-signoff-5, 573 ps). The AXI and reference delay lines, now on the multiplexers' scan inputs,
  bring the trees within 12 ps on the global routes of top-groute-21; not yet routed and signed
  off. The functional items pass.
- Electrical at the top: 161 pins over the 320 ps slew limit (from 418), the worst 558 ps on north
  wires that ran down a channel or a bank's edge on M3 or M5 (top-signoff-5). The channels and those
  columns are closed to M3 and M5 since, which leaves 21 of 922 north wires below M7 on a global
  route of top-groute-18's clock database; not yet routed. Every port meets a buffer.
- The core clock trunk's level-0 branches went round the gap between the staging SRAMs on the
  global routes of top-groute-18, since the band's horizontal layers are full along the trunk's row
  between x = 180 and 340 um, and the registers saw the clock at about 870 ps on average. In
  top-groute-20 their mean was 735 ps; the trunk's routes were not measured there. Not fixed.
- The first global route with the channels closed to M3 and M5 (top-groute-19) stopped with a
  segmentation fault in the step that sizes the delay lines, where both lines had to shorten. The
  stage now only lengthens the lines, which stand ahead of the AXI and reference multiplexers, and
  passed that step in top-groute-20; the cause of the fault was not found.
- IR drop at the top passes at sign-off: 1.63% on VDD, 1.55% on VSS and 0.55% on VDDA against 2%
  (top-signoff-5). Crossings, levels, DRC, LVS and routing (no marker) pass as well.

- Record at the top: runs/signoff.csv holds most of the top's figures from top-signoff-5, on the RTL
  and constraints before the mends. A whole run of the current RTL reads cell_area_um2 and
  excepted_endpoints 7.4% and 11.4% above them (6,089.4 um2 and 10,340, in a whole run of commit
  cfa0d5d from a clean checkout that runs/ does not record), where the record allows 2%. They stand
  as pending rows until a whole run of a finished top of the current RTL runs with --record.
  synth_cells is renewed to 26,817 from the synthesis of commit a9469c7 (`signoff run --only size
  --record`, on the bank's routed views rebuilt at that commit).
- The scan stage's last test, that each synchronizer stage drives its next stage's scan input after
  stitching, has not been seen to fail: the ordering that comes before it is tested on its bad cases
  in CI, and the stitching itself does not give that test a bad input.

Listed misses and weaknesses that no sign-off check reports:

- Review case C5 (a block hot with writes cancels its migration again and again) is not fixed and
  stays open in the frozen RTL.
- The bound of 2,000 cycles on a host header whose block is not migrated is the testbench's own. The
  specification derives a bound only from the return of the header's table line (Misses: 576
  headers sent on the ports ahead of it, while no watch slot of its bank releases). Under two copy read phases on a slow source channel a header
  behind a full bank queue can by reasoning wait longer, and no run has shown it. Seeds beyond 1 to
  8 are not run in CI; a wider sweep found one failure (seed 44 from all ones, now within the
  derived copy read share).
- The copy read share's derivation assumes that a copy read always waits during a read phase.
- Six survivors of the bank's mutant draw are judged equivalent or not observable at the ports
  (bank-mutants-1), and the bank's check counts mutant 99 only as a run that ran out of time.
- The bank's sign-off run on the mended RTL (bank-signoff-8) let through mutants 92, 104 and 105 of
  its control draw. The `hot_list_fill` run, added since, fails on a hand-made form of 104 (a
  hot-list entry's valid bit as the free-entry condition) at all nine seed points and passes on the
  RTL. The mutants check, run alone since with that run in the bench (`signoff run
  signoff/remap_bank.toml --only mutants`, at commit 8ed8748), caught 27 of 30 and 17 of 20: it
  proved its own 104 equivalent and drew 110 (`state[s] == WATCH_IDLE` stuck at 1 in `bank_watch`)
  in its place, which survived. 110 is the same change as 107 of the earlier draw, which cannot be
  seen at the ports (bank-mutants-1). The difference between the two forms of 104 is not traced. 105 (`allocate` in the miss entries) is not observable at the
  ports: every run at three seed points printed the same log as the unmutated RTL. 92 (a header
  drained from a miss entry joins the hold buffer while its slot releases) is not caught. Its term
  judges only headers that leave a miss entry, and a monitor in the unmutated bank found no cycle
  in which it decides; the test plan describes the run that would catch it, which is not written.
- No capture mode is timed. Shift mode times the scan ports and chains only, with the tester's
  conditions in the interface document.
- The top's Liberty views from `make handoff` carry arcs only for the ports of `axi_aclk` and
  `ref_clk`, because the core clock is created inside the block at the PLL's output.
- The top leaves the banks' `offer_frame` and `offer_remapped` outputs (29 bits a bank)
  unconnected; the top's RTL declares them and reads none, since a migration pops its frame before
  it hands one back and no longer needs to know ahead whether the block is remapped.
- The load counts a returned credit as freeing the port's oldest request in use. A controller that
  frees requests out of order makes the host share wrong, by at most the requests in use, until
  the port drains.
- The controller names only the busiest loaded channel. If that channel has no hot block, a second
  loaded channel with hot blocks does not migrate while the first stays busier.
- The runs for the mended faults follow the faults' inputs with the changes that the test plan
  gives: `open_miss` repeats its input in up to six rounds, since one round shows the fault in about
  two of three tries, and `quiet_copies` keeps every controller slow.
- A clean `make signoff` rebuilds the bank before the top, which is longer than one working
  session. In bank-route-8 the bank took 24 minutes from synthesis to global routing, 2 h 25 min of
  detailed routing and 2 h 11 min of ECO on eleven threads beside the top's stages. Its ECO now takes the wires off only
  the touched nets, but the detailed router still visits the whole bank in every pass and took 3 h
  20 min for 43 changed cells (bank-eco-2). The top took about 5 hours with its sign-off run in
  top-signoff-5. The top's stages up to detailed routing can start on the bank's clock-stage views
  (`BANK_PLACE_VIEWS=build/remap_bank/views_cts`) while the bank routes; its ECO then times against
  the routed views.
- The PLL's supply current is counted twice by the sign-off power check (its Liberty leakage and the
  configuration's 2.8 mW), and the grid is sized for the larger figure.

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
    make brodick_rmc-scan    # the top, on the bank's views in BANK_PLACE_VIEWS (default BANK_VIEWS, build/remap_bank/views)
    make remap_bank-early-views  # bank views from its clock stage, for BANK_PLACE_VIEWS=build/remap_bank/views_cts
    make remap_bank-final remap_bank-views   # tree, repair, routing, fill, SPEF, GDS and the bank's views
    make brodick_rmc-final brodick_rmc-gds   # the same for the top
    make brodick_rmc-route BANK_PLACE_VIEWS=build/remap_bank/views_cts   # the top up to routing on the
                             # bank's clock-stage views; give the same setting to every later top target
    make flat-timing         # both levels flat in sta, each mode at SS and FF
    make brodick_rmc-sources # the bump feed points for the top's IR-drop check, from its grid
    make signoff             # every level to GDS, the sign-off command at each, and the own checks
    make scan-sim-remap_bank scan-sim-brodick_rmc xstate-sim
    make handoff handoff-check   # views of each level in build/handoff with a manifest, read back
    make bench-seeds         # every bench run at seeds 1 to 8 from a random start and seed 1 from all ones
    make bench-cases         # the bench on its bad cases in tests/cases

`make ci` runs `signoff run` with lock, design, bench and mutants at the top, coverage at the top,
lock and design at the bank, the bank flow through scan stitching
with its floorplan and scan check and the check's bad cases, the scan order around synchronizers on
its cases (`make stitch-order-cases`, tests/cases/stitch_*.tcl), the scan shift simulation of the bank
and the reset simulation with their bad cases, the proof that the kit's scan flops ignore their
data input with scan enable high (`make scan-data-proof`) with its bad case, and `signoff run
--early` on the placed bank and the synthesized top. Stages are redone when the content of their
inputs changes. Outputs go to `build/`. It also runs every bench run at seeds 1 to 8 from a random
start and seed 1 from all ones, and the bench's bad cases (`ci-seeds`), each either bound into the
bench or a patch of a copy of the RTL. In a clean clone of commit
d831d57, `.ci/run` passed in 37.7 minutes, against an aim of 20, at a lower priority beside the
bank's detailed routing on ten threads (15.2 minutes on an idle machine at commit 21fa05b): 29 of
30 and 17 of 20 mutants caught, coverage passed, 162 of 162 seeded bench runs passed, the five scan
order cases passed, and both bad bench cases failed as they must. The top ends SIGNOFF PARTIAL in CI, with bench, mutants and coverage passed.
