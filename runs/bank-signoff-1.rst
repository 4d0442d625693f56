Bank sign-off 1: the first whole run on the routed bank
=======================================================

``signoff run signoff/remap_bank.toml -j 6`` ran every check in both modes on the routed bank of
bank route 3 (layout of commit 27c1ace's scripts, configuration of commit 4487812). It took
15 minutes and ended SIGNOFF FAIL, with 18 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, placement, size, design, equiv, grid, crossings, parasitics, corners, lvs,
       exceptions, clocks, constrained, rtl, sdc, macros, routing, drc
     - pass
     - DRC ran on 41 of the die's 204 windows; LVS traced metal and vias to the cells' pins, since
       the kit has no LVS deck
   * - bench, coverage, mutants, gatesim, power, ir
     - error
     - The bench did not build: the configuration lacked the models of the top's SRAMs and PLL,
       which the top's testbench needs. Fixed in commit 1bb1883, not yet rerun in a whole run.
   * - structure
     - fail
     - 36 unread inputs not listed under ``[[allow]]`` (``ecc_inject_bits[15]``,
       ``fill_entry[31]`` to ``[33]`` and more)
   * - slack
     - fail
     - setup -11.9 ps at SS in functional mode (61 of 15,080 endpoints, -255 ps in all); hold
       -2.2 ps at FF in both modes (3 endpoints, on watch unit scan inputs)
   * - electrical
     - fail
     - 47 pins over the 320 ps slew limit at SS, worst 334 ps
   * - record
     - error
     - no row in runs/signoff.csv yet
   * - antenna, frozen, rebuilt, levels, goals, faults
     - n/a
     - the kit has no antenna rules; nothing is frozen, rebuilt, hardened below, or planted

The figures line reads ``synth_cells=39983 die_area_um2=18802 core_area_um2=18203
cell_area_um2=6311.8 wire_length_um=2.9313e+05 setup_slack_ns=-0.011917
hold_slack_ns=-0.00219 timed_endpoints=37961``.

After the run, the unread inputs were listed under ``[[allow]]`` with their reasons (the zero
bits 63 to 31 of a table entry, the unused top bit of each ECC_INJECT byte, and ``test_mode``,
which reaches nothing inside the bank), and ``signoff run --only structure`` then passed alone
(7 of 7 items). A second whole run with ``--record``, started on the fixed configuration, had
passed lock, size, design, equiv, placement, lvs, parasitics, corners and grid and failed
electrical and slack with the same figures when this record was written; its bench-based checks
had not ended.
