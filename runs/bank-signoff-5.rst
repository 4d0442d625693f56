Bank sign-off 5: whole run with a record
========================================

``signoff run signoff/remap_bank.toml -j 6 --record`` ran on the layout, netlists and views of
bank-route-5 (scripts of commit 32d16d4), with the bench of commit beee583, in 1 h 48 min. It
wrote the bank's figures to runs/signoff.csv for the first time.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 6093 s
   FAIL  mutants      1 of 2 items passed, 6457 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row remap_bank:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL remap_bank (not signed off): 26 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed, with the figures of bank-signoff-4 (setup +4.7 ps, hold +9.2 ps, 46.0 mW).
The bench passed its 15 items through the top, and coverage reached 99.5% of the bank's lines and
98.4% of its branches.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Bar
     - bank-mutants-1
     - This run
   * - All modules
     - 85% (26 of 30)
     - 26
     - 25
   * - Control logic
     - 70% (14 of 20)
     - 18
     - 17, one more proved equivalent

Two mutants that bank-mutants-1 caught survived: 17 (bit 24 of the write data of sketch row 0
stuck at 1) and 95 (``state[s] == WATCH_RELEASE`` stuck at 0 in the watch slot's active flag).
Survivors 3, 6, 12, 15, 102 and 107 are the ones that the test plan already explains. The bench,
the bank's RTL and its sign-off configuration have not changed since the second run of
bank-mutants-1 (commit c601cac), which caught both on two cores, where this run used six. A
mutant run made before the bench's last two commits caught 17 in the ``migration`` run and 95 in
``counterexamples``. Why the same bench now misses them has not been found, and neither mutant
has a check aimed at it. The miss stays open in signoff/pending until the bench catches both. The
record row was taken off, since the record was written.
