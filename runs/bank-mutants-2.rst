Bank mutants 2: two survivors of the whole run
==============================================

The whole run bank-signoff-5 caught 25 of 30 mutants over all modules (the bar is 26). Mutants 17
and 95 survived, although the second run of bank-mutants-1 had caught them with the same bench
and RTL:

.. code-block:: text

   survivor 17 (all): rtl/common/sram_128x64_1r1w.sv:14: u_sketch.g_row[0].u_row.wdata[24] stuck at 1 at pin wdata_in of u_sketch.g_row[0].u_row.u_regfile
   survivor 95 (control): rtl/bank/bank_watch.sv:118: 'state[s] == WATCH_RELEASE' stuck at 0, in the logic of u_dispatch.slot_active

Cause
-----

Neither catch was made by a check aimed at the mutant. Both rested on traffic that the bench
builds from ``$urandom`` draws, whose sequence follows the timing of the run and so its start
state. The check runs every run from a start of all ones when that start passes with no mutant
on, and from the zero start otherwise (the ``.sh`` and ``.again.log`` files beside each run).

Mutant 17 sets the lowest bit of lane 3 in every word written to sketch row 0, so a lane 3
counter of row 0 reads 1 after the clear and 2n + 1 after n counts. The count-min estimate hides
this unless the block's row 1 counter holds more than its own count. In the hot-order phases that
was true of one block a bank, the one that shares its row 1 counter with the second hottest, and
its row 0 lane was drawn at random. The check before bank-mutants-1 caught the mutant when that
block of bank 2 had its row 0 counter in lane 3:

.. code-block:: text

   ERROR 1 cycle 20413: bank 2: second migration took 11058a4, the second hottest block is 16c20fc
   ERROR 2 cycle 20413: bank 2: block 11058a4 migrated with 7 headers, below the threshold of 8

In bank-signoff-5 the four sharing blocks of mutant 17's ``migration`` run had their row 0
counters in lanes 1, 7, 2 and 7 (banks 2, 0, 1 and 3). The clean ``migration`` run of the same
build gave lanes 3, 7, 2 and 3 from the zero start and 1, 7, 2 and 7 from all ones, and the check
took the start of all ones.

Mutant 95 drops the release state from a watch slot's active flag. After a cancel, the slot
that releases its held headers to the old frame then neither hides its block from the offer nor
refuses an arm of the other slot for it. This shows only when the other staging buffer is free at
the cancel and the block is still the hottest on a loaded channel: the other buffer then copies
the block while its held writes are still on their way to the old frame. The check before
bank-mutants-1 caught it in ``counterexamples``, where the other buffer had become free 124 cycles
before the block was taken up again:

.. code-block:: text

   cycle 27379: migration of block 074c183 to channel 1 frame 0e0000a done, read phase 717 cycles, write phase 425 cycles
   cycle 27501: block 07b9a60 hot with writes, CANCEL_COUNT 0 to 1
   cycle 27503: copy of block 07b9a60 on buffer 1 taken up again on buffer 0
   ERROR 1 cycle 29018: read of line 01ee6980d (serial 4736) at channel 1 line 03800044d found write 0 of line 01ee6980d, expected write 4687

No phase built this. In a scratch build with the mutant made by hand, the bench of commit
65cf331 passed ``counterexamples`` from both starts. Its cancelled block was never taken up again
before the run stopped migration, and it closed without update.

The output folder of bank-mutants-1 no longer exists, so the start that its runs took cannot be
shown. The run count, the draw and the bench are the same.

Fix
---

Each mutant now meets a check aimed at the behaviour it breaks, built so that it does not depend
on the draw.

- The hot-order phases build sixteen blocks below the threshold in place of two. Eight share
  their row 0 counter with the hottest block and eight their row 1 counter with the second
  hottest, and in each group the block's own counter in the other row lies in a different lane.
  Every lane of both rows then holds the own counter of a block whose estimate equals its count,
  and a lane that reads high lifts that block over the threshold, so that it migrates.
- ``counterexamples`` ends with a phase in which a decoy and the block migrate at once, the
  decoy's migration completes, and 40 writes to the block then cancel its migration while the
  other buffer is free. The block must be copied again once its release has ended.
- The scoreboard fails a completed migration when a host write reached its old frame after its
  first copy read. Writes that passed their lookup before the arm are granted before the
  acknowledge, and later ones wait in the hold buffer, so only a cancelled copy may see one.

Each check was seen to fail on a scratch copy of the RTL (not committed) that turns either mutant
on at run time, built with the new bench. The same build with neither mutant on passed all twelve
runs from the zero start and from all ones with seed 1, ``migration`` from seeds 2 and 3 and
``counterexamples`` from seeds 2 to 4, each with random and all-ones starts.

.. list-table::
   :header-rows: 1

   * - Hand-made fault
     - Run that fails
     - Starts tried, failed
     - Message
   * - mutant 17
     - ``migration``
     - 6, 6
     - bank 2: block 1146342 migrated with 7 headers, below the threshold of 8, sharing row 1 with
       the second and with its row 0 counter in lane 3 (the same in all four banks)
   * - mutant 95
     - ``counterexamples``
     - 8, 8
     - migration of block 01584bf completed, but 9 host writes reached its old frame 01584bf on
       channel 0 after its first copy read, the first to line 17

The mutant 95 runs also fail the order and data checks in the new phase, first with a header to
the block that left ahead of an older one. No earlier phase of either run fails.

Result
------

``signoff run signoff/remap_bank.toml --only bench,mutants -j 2`` on commit 503640a took
1 h 57 min, most of it in the two single-threaded compiles of the bench.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 6493 s
   FAIL  mutants      2 of 3 items passed, 7024 s
           fail pending/*: nothing fails under the pending row remap_bank:mutants: remove the row
   figures: bench_hit_requests_per_cycle=1.998 bench_hit_latency_cycles=8 bench_passthrough_cycles=2

Both draws passed. The only failure was the pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - bank-signoff-5
     - This run
   * - All modules
     - 26 of 30
     - 25
     - 26 (17 caught by ``migration``)
   * - Control logic
     - 14 of 20
     - 17, one proved equivalent
     - 18, the same one proved equivalent (95 caught by ``counterexamples``)

The survivors are 3, 6, 12, 15, 102 and 107, whose reasons the test plan gives. In the check, mutant
17 failed in all four banks and mutant 95 failed the source write check first, with 18 writes to
its old frame. Mutant 99, caught before by a failing ``counterexamples`` run, now counts as hung.
That run reports its errors from cycle 54,169 but goes on, and the new phase takes it past its
processor-time limit of 23 s. The twelve runs take 14.8 s of processor time together in the
check's build, where ``counterexamples`` takes 2.8 s and ``migration`` 3.9 s.

Not rerun here: coverage, the gate-level simulations with the new bench, and the top's own bench
check, which builds the same bench files and runs the same twelve runs with the same reference
period.
