Bank sign-off 6: whole run, SIGNOFF PASS
========================================

``signoff run signoff/remap_bank.toml -j 6 --record`` ran on the layout, netlists and views of
bank-route-5 (scripts of commit 32d16d4), with the bench of commit ecc6373, at commit 5e5ac0b. It
took 2 h 47 min on a machine that also ran the top's ECO stage, and ended in a pass.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3249 s
   PASS  bench        15 of 15 items passed, 6423 s
   PASS  coverage     3 of 3 items passed, 9430 s
   PASS  drc          3 of 3 items passed, 9838 s
   PASS  gatesim      24 of 24 items passed, 9854 s
   PASS  ir           2 of 2 items passed, 9869 s
   PASS  rtl          7 of 7 items passed, 9935 s
   PASS  mutants      2 of 2 items passed, 10041 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS remap_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant check caught 26 of 30 mutants over all modules (86.7%, at least 85%) and 18 of 20 in
control logic (90%, at least 70%); the survivors are those that bank-mutants-1 explains. The figures
it wrote to runs/signoff.csv equal those of bank-signoff-5 (setup +4.7 ps, hold +9.2 ps, 46.0 mW,
99.5% of lines and 98.4% of branches), so the file is unchanged. The top's ``levels`` check then
passed on this run (top-signoff-1). Setup, hold and power rest on the SRAMs' typical-only views and
are estimates.
