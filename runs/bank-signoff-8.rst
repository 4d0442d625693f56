Bank sign-off 8: whole run on the mended bank, SIGNOFF PASS
=============================================================

The bank of bank-route-6 and bank-eco-2 (the mended RTL, commit bba19b4's scripts), finished with
``make remap_bank-final remap_bank-views remap_bank-picture THREADS=6``. ``signoff run
signoff/remap_bank.toml -j 6 --record --out build/signoff/bank_s23`` then ran from the checkout at
commit bba19b4, beside the top's global and detailed routing, and took 67 minutes. It wrote the
bank's figures to runs/signoff.csv.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  crossings    4 of 4 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 517 s
   PASS  electrical   13 of 13 items passed, 517 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  corners      11 of 11 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 2028 s
   PASS  routing      6 of 6 items passed, 2140 s
   PASS  grid         7 of 7 items passed, 2741 s
   PASS  power        3 of 3 items passed, 2837 s
   PASS  macros       11 of 11 items passed, 3458 s
   PASS  coverage     3 of 3 items passed, 3563 s
   PASS  bench        15 of 15 items passed, 3569 s
   PASS  exceptions   3 of 3 items passed, 3591 s
   PASS  constrained  19 of 19 items passed, 3592 s
   PASS  clocks       10 of 10 items passed, 3592 s
   PASS  sdc          20 of 20 items passed, 3593 s
   PASS  ir           2 of 2 items passed, 3654 s
   PASS  drc          3 of 3 items passed, 3757 s
   PASS  gatesim      24 of 24 items passed, 3799 s
   PASS  rtl          7 of 7 items passed, 3941 s
   PASS  mutants      2 of 2 items passed, 4023 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS remap_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Functional setup +6.6 ps at SS (``u_hot_list.entry_block[110]_reg`` to ``entry_frame[98]_reg``) and
hold +10.0 ps at FF, 0.81% IR drop on VSS (5.7 mV) and 0.70% on VDD, 45.93 mW at TT on the
workload, 40,355 cells after synthesis, a die of 18,802.4 um2, 0 router markers, 0 DRC violations,
99.5% of lines and 98.5% of branches covered, and 27 of 30 and 17 of 20 mutants caught. Setup,
hold, power and IR drop rest on the SRAMs' typical-only views and are estimates.

The survivors over all modules are mutants 3, 12 and 15, as in bank-mutants-1's explanation. In
control logic the draw of the mended RTL let 92, 104 and 105 through:

- 92: ``!drain_released`` stuck at 1 in ``bank_dispatch``, so a header to a block whose watch slot
  releases joins the hold buffer instead of waiting when the slot holds or the header is a write.
  ``make bench-seeds BENCH_TESTS=open_release`` on the RTL with this mutant passed at all nine seed
  points: after the cancel the run's host only reads, and the slot holds nothing while it releases,
  so the mutated term never decides. A run that writes the block during the release is needed.
- 104: ``entry_valid[4]`` stuck at 1 as the free-entry condition of ``bank_hot_list``.
- 105: ``allocate`` stuck at 1 in ``bank_miss``.

104 and 105 have not been traced. No test was added for any of the three in this run.
