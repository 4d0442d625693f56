Bank mutants 1: the bench against the bank's mutant draw
========================================================

``signoff run signoff/remap_bank.toml --only mutants`` had caught 21 of 30 mutants over all
modules (the bar is 26) and 15 of 20 in control logic (the bar is 14). Eleven of those catches
were runs that the command stopped at its processor-time limit, 10 s plus five times the run's own
time, which is about 10.5 s for the ``latency`` run that 4 us of simulated time normally takes.
The bench's own watchdog then waited 200 us of simulated time, and the waits for a header that
never left had no bound. Fourteen mutants survived:

.. code-block:: text

   survivor 0 (all): rtl/bank/secded_correct.sv:21: 'syndrome == DATA_POSITION[i]' stuck at 0, in the logic of u_lookup.way[1].u_correct.data
   survivor 24 (all): rtl/bank/bank_watch.sv:301: '!(hold_append && hold_append_slot == 1'(s))' stuck at 1 [...] in the logic of u_watch.state
   survivor 105 (control): rtl/bank/bank_hot_list.sv:235: u_hot_list.offer_valid stuck at 1

Cause and fix
-------------

The single-error runs injected every data bit into the first fill of an empty set only, so they
reached one way, and their frames came from a small pool with the high bits clear. The ``ecc`` run
now injects every code bit into all four fills of a set, on frames drawn from the whole range. The
other survivors needed traffic that the bench never made: a header arriving in the cycle in which
a release empties the hold buffer, a counted hit from a queue place beyond the sixth, a loaded
channel without hot blocks, a read issued in each cycle around a fill, and an armed error
outstanding while a bank update rewrites a set. Each is now a phase of an existing run, since the
bench has its twelve runs (see the test plan). A progress watchdog ends every run within 6,000
cycles of a stall, with a message, and an AXI transfer without a response ends it as well.

Every new check was first seen to fail on a copy of the RTL with the mutant made by hand, in a
scratch build that selects it at run time (not committed). The same build passed every run with
no mutant and four starts (seeds 1 to 4, random and all-ones state).

.. list-table::
   :header-rows: 1

   * - Hand-made fault
     - Run that fails
     - Message
   * - mutants 0 and 5
     - ``ecc``
     - block sent to a frame it never held; entry fetched 2 times
   * - mutant 4, in every miss entry and in entry 5 alone
     - ``miss``
     - updated block missed after a double error was armed for the next table fill
   * - mutant 24, slot 0 and slot 1
     - ``counterexamples``
     - header left ahead of an older header to its block
   * - mutant 28
     - ``migration``
     - block counted 21 times at threshold 16 was never offered
   * - mutants 92 and 106
     - ``miss``
     - a read issued around the fill of its block sent a second table read
   * - mutant 105
     - ``migration``
     - migration started although no block on loaded channel 1 was hot
   * - mutants 2, 16 and 96 (hung before)
     - ``latency`` first, 8 us
     - header has not left after 6,118 cycles
   * - stale fill installed anyway
     - ``miss``
     - 2 of the four blocks in the set of the updated block missed
   * - AXI write response withheld
     - every run
     - AXI write got no response in 4,000 cycles
   * - host read port ready every other cycle
     - ``migration``, ``workload``
     - 20 bursts to an empty bank were not taken in four cycles
   * - second staging buffer never armed
     - ``counterexamples``
     - the releases under paced traffic did not use both watch slots

Mutants 3, 6, 12, 15, 102 and 107 passed by hand as well. The test plan gives the reason for each.

Result
------

The first run, ``signoff run signoff/remap_bank.toml --only bench,mutants -j 2``, passed the bench
(15 of 15 items, 2,286 s with the build) and caught 25 of 30 and 18 of 20. Mutant 4 survived.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4907 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 4 (all): rtl/bank/bank_miss.sv:285: bit 0 of a constant inverted in 'if (move_event && slot_match[e][move_slot]) begin', in the logic of u_miss.entry_install

The hand-made copy had changed every miss entry, while the drawn mutant changes entry 5 alone,
and the block's miss took entry 0. In round 1 of ``miss`` five held misses of other blocks now
stand in entries 0 to 4 while the block's miss opens, and a copy that changes entry 5 alone fails
that round. The second run used this bench.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 4571 s
   PASS  mutants      2 of 2 items passed, 5044 s
   SIGNOFF PARTIAL remap_bank (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - First run
     - Second run
   * - All modules (bar 26 of 30)
     - 21 (15 failed runs, 6 stopped at the time limit)
     - 25
     - 26, every one by a failing run
   * - Control logic (bar 14 of 20)
     - 15 (10 failed runs, 5 stopped at the time limit)
     - 18
     - 18, every one by a failing run

The survivors are mutants 3, 6, 12 and 15 over all modules and 102 and 107 in control logic. Two
are equivalent and four cannot be seen at the top's ports or against the specification, as the
test plan explains. The twelve runs take 6.6 s together in the command's build, and the longest
wait without a completed request is 817 cycles, in ``credits``. Coverage and the netlist
simulations were not rerun with the new bench.
