# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of the blocks it has seen, and moves hot blocks from a loaded channel to a quiet one
through two staging buffers. It is built in ASAP7 at a 1.0 GHz core clock as four hardened
`remap_bank` partitions under the `brodick_rmc` top, with 27 SRAMs and a PLL black box.

![Placed remap_bank](runs/remap_bank_placed.png)

The placed `remap_bank` (110 x 165 um core): the four way SRAMs stand against the west and east
edges, the two sketch register files under the north edge, and all signal pins on the south edge.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), its use in [doc/integration.rst](doc/integration.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst) and the testbench in
[doc/test_plan.rst](doc/test_plan.rst). Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The RTL is complete at full size, the testbench and the protocol
models run, and both levels are placed and scan-stitched on their designed floorplans. The bank is
within 1% of the 1.0 GHz period at SS after placement; the top is not (WNS -1,017 ps). Clock
trees, routing, GDS and the full sign-off runs have not been made yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only bench` | 3bb793c |
| Hit latency without contention | at most 9 cycles | 7 | `signoff run --only bench` | 3bb793c |
| Pass-through | exactly 2 cycles | 2 | `signoff run --only bench` | 3bb793c |
| Bank cells after synthesis | planned 24,000 (ceiling 48,000) | 44,885 at `HOT_ENTRIES` 8 | bank-place-5 | c6cf33c |
| Bank utilization | 54% | 54.2% after the scan swap | bank-place-5 | c6cf33c |
| Bank setup at SS after scan stitching, ideal clocks (estimate) | 0 ps | WNS -6.3 ps, TNS -240 ps | bank-place-5 | c6cf33c |
| Top setup at SS after placement, ideal clocks (estimate) | 0 ps | WNS -1,017 ps, TNS -376 ns | top-place-1 | df6c6d5 |
| Channels between banks | at most 12 um | 10.03 um | top-place-1 | df6c6d5 |
| Clock trees, routing, hold, IR drop, DRC, LVS, flat timing | sign-off | not run | | |

The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it (about 525 x 284 um against the planned 410 x
240).

## Open items

- Clock trees, routing, GDS, hand-off views and sign-off in both modes at both levels.
- The top level through placement on its floorplan.
- Coverage and gate-level simulation have not been run.
- Review case C5 (a block hot with writes cancels its migration again and again) is not fixed.
- Mutants: 15 of 30 caught over all modules against a bar of 26 (control logic passes, 14 of 20).
  The survivors and the tests they need are in the test plan.
- The early check of the top fails on the input delay that the constraints put on the PLL's lock
  pin, which has no timing arc.
- signoff/pending lists each check that CI runs and that does not pass yet, with its figure.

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

`make ci` runs `signoff run` with lock, design, bench and mutants at the top, lock and design at the bank,
the bank flow through scan stitching with its floorplan and scan check and the check's bad cases,
and `signoff run --early` on the placed bank and the synthesized top. Stages are redone when the
content of their inputs changes. Outputs go to `build/`. In a clean clone of commit 2675e07,
`.ci/run` took 15 minutes and ended with SIGNOFF PARTIAL at both levels, the mutant bar and the
top's early lock-pin item open as listed in signoff/pending. `make model` passed on the same
commit.
