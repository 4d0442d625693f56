Protocol models
===============

Two Murphi models check the migration protocol before its RTL is written. The migration model follows the messages between one bank, the migration controller, one crossbar port and one DDR controller. The pipeline model follows the bank's lookup pipeline cycle by cycle. Both are checked with rumur by ``make model``, which runs outside CI and writes its outputs to ``build/model/``.

Running the models
------------------

``make model`` generates the C verifier of each model with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads. Each model must report no error and reach the end of its state space within five minutes. The target then builds one copy of a model for each fix, with that fix switched off by its constant. Each copy runs on one thread, so its trace is repeatable, and it must stop with the error named in the findings below. A copy that passes fails the target. Every model also carries cover properties for the cases that the checks rely on, and rumur reports a cover that is never reached as an error.

.. list-table:: Runs with every fix in place
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - Migration
     - 3,249,710
     - 14,091,719
     - 84 s
   * - Bank pipeline
     - 218,945
     - 1,188,130
     - 19 s

The whole target, with the six fault copies and the compilations, took 3 min 59 s on four threads.

Checks
------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - No free frame is still named by the table, the cache, the hot list, a watch slot or a header waiting for its grant. Two migrations never hold one target frame. Whenever no migration is in progress, the cache, the table, the hot list and the free list agree. In the pipeline model, no block sits in two ways and a cached entry of B always holds B's current location.
   * - Data
     - Every host read returns the value of the last write to its line accepted before it. Once all traffic has drained, the line at B's location holds the last write.
   * - Order
     - Host headers to one block leave the bank, and reach the DDR controller, in the order they were accepted. Each header leaves exactly once.
   * - Deadlock
     - From every reachable state, a state with all traffic drained and every slot idle is still reachable (a rumur liveness property). A message that a state does not expect stops the run with an error.

Migration model
---------------

Contents
~~~~~~~~

The model has one bank, the migration controller with two staging buffers, one crossbar port and one DDR controller queue that executes in order. All traffic is to one line of one block B, whose home frame is on channel 0. Frames 1 and 2 lie on channel 1 and frame 3 on channel 0, and all three start on the free list. The remap table holds one entry for B.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Host headers a run, each a read or a write of B
     - 3
   * - Bank queue
     - 2
   * - Miss entry for B, waiting headers
     - 1, 2
   * - Hold buffer, shared by both slots
     - 2
   * - Per-bank crossbar FIFO (out credits)
     - 2
   * - DDR controller slots
     - 2
   * - Pulses in flight in each direction between controller and bank
     - 4
   * - Migrations started a run
     - 2

The bank takes one header at a time through an atomic lookup. A header first merges into a live miss entry, then follows the watch rules, then hits or misses in the cache. Other blocks may evict B from its way at any time. A fill returns the table entry as the DDR controller read it, and it may reach the bank at any later time. This allows more delay than the hardware has, so that the stale-fill rule is exercised. The offer register lags the hot list and the slots by any number of steps. The controller arms a slot, copies the line after the ack, sends the commit request after the copy write is granted, sends the table write after the commit ack and the update once the table write is granted. Copy reads wait for their table turn. Migration requests have priority at the port.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no second block, so two migrations never compete for the hold buffer with different blocks, and a freed frame is never reused by another block's copy. The ownership check stands in for that case, since it fails as soon as a free frame is still in use. There is one line of B instead of 64, one port and one DDR controller for all channels, and no beats on the write-data port. A single in-order queue keeps every same-address order that the hardware relies on, since requests to one address always go to one channel, but it also orders requests on different channels. Load, thresholds, counts of the sketch and the choice between bank offers are replaced by a free choice of when to start. Core reset is not modelled.

Decisions
~~~~~~~~~

* A header to a block with a live miss entry merges into it before the watch rules or a cache hit are considered. Otherwise a header that arrives after an update, or after the arm, could overtake older headers still waiting for the fill.
* The pulses between the controller and a bank travel in order in each direction, as fixed-latency registered paths do. A commit request that crosses a cancel therefore always reaches the bank before any later arm of that slot.
* A cancel can reach the controller before the copy read has returned. The buffer then stays busy until that read's data has arrived, and only the frame goes back to the free list at once. Otherwise late copy data lands in a buffer that a new migration has started to fill.
* The bank defers a fill while replayed headers are still waiting for their lookup, so that the replays keep their order.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Constant and error reported
     - Fix in the model
   * - Two migrations pick the same block. Both slots watch B, one holds a write and the other sends a later read to the old frame ahead of it.
     - ``FIX_DOUBLE_PICK`` 0, "host read missed the latest write"
     - The offer leaves out blocks that a slot holds, and the bank refuses an arm when the other slot holds the block. Since the offer lags, the refusal at the arm is the part that matters.
   * - The refusal only covers a slot that is still watching. The first slot has taken its update and is still releasing when the second arm of B is accepted. The second migration copies B on to another frame and frees frame 1, which the first slot still names for its held headers.
     - ``FIX_DOUBLE_PICK`` 1, "a free frame is not in use"
     - A slot holds its block from the arm until its last held header has left the hold buffer. ``slot_idle`` stays low until then.
   * - A cancel crosses the commit. The hold buffer fills after the commit ack, the bank cancels and releases the held headers to the old frame, and the controller, already sending the table write, receives a cancel.
     - ``FIX_COMMIT_STALL`` 0, "cancel in an unexpected buffer state"
     - After the commit ack a full hold buffer stalls the bank queue.
   * - The old frame of a remapped block goes back to the free list when the table write is granted, while the update is still on its way to the bank and reads of B still go to that frame.
     - ``FIX_FRAME_RETURN`` 0, "a free frame is not in use"
     - The controller returns the old frame only once the slot is idle again. The bank raises ``slot_idle`` after the update only when the held headers have left and every header that was waiting for a grant at the update has been granted.

The shortest trace for the second fault has nothing in the hold buffer, so the model reports it through the ownership check. The case that matters is a write held in the first slot, which the second migration's copy read could pass. The model does not produce that trace.

Two further results need no fix. A stale fill, whose table read was sent before the table write, is dropped and its headers replay against the new entry. In the hardware the table turn ahead of each copy read phase waits for the data of every earlier table read, so this case arises only when a fill is delayed beyond that. The model covers it anyway. A lagging offer can start a migration of B after an earlier one has already moved it to the target channel. The bank then acks with B's new location and the copy moves B between two frames of one channel. The data stays correct, but one copy is wasted. Refusing an arm when the block is no longer on ``offer_chan`` would avoid it.

Bank pipeline model
-------------------

Contents
~~~~~~~~

Each step of the model is one clock cycle. The stages follow the hit pipeline of the specification. A header arrives in the input register in cycle 1. It is issued in cycle 2, where it takes a copy of the set, and it is decided in cycle 4. The output register of cycle 5 sends only with a credit. Blocks B and C share one set of two ways with a tree bit. Two miss entries each keep two waiting headers. There is one watch slot and a two-entry hold buffer, the hot-list location of B is written from the cycle-5 hit register, and the bank queue has two entries. Each cycle chooses freely whether a header arrives (a read or write of B, a read of C), whether a fill or an update arrives, whether the controller sends an arm or a commit, and whether a credit returns. A run carries four host headers.

The stalls are those that the specification states. The decide stage stalls when the output register is full without a credit, when no miss entry is free, and when the hold buffer is full after the commit. A full hold buffer before the commit cancels the watch. One further stall follows from the single-port way SRAMs, since no lookup is issued in a cycle in which a fill or an update writes the set. The bank queue is bypassed when it is empty. An arm and a fill in the same cycle count as fill first.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one set, not 256, and the miss entries and the hold buffer are smaller than in the hardware. The sketch, ECC and the offer are not modelled. After a cancel or an update the slot does not arm again within the run. The controller's side is reduced to the three pulses, and the update may follow the commit in the next cycle, which is sooner than the hardware allows.

Decisions
~~~~~~~~~

* When a fill or an update writes the set, every lookup in stages 2 to 4 is sent back to the head of the replay list, oldest first. Headers that leave the hold buffer after an update, and headers waiting in a filled miss entry, go ahead of them. Lookups that were still in the queue follow afterwards.
* Held headers are released through the replay list, so that they look up the new entry that the update has just written.
* An update replaces the hot-list location, and a hit that is still in the cycle-5 register at that point is dropped.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Constant and error reported
     - Fix in the model
   * - A lookup of B that copied the set before the update write reaches the decide stage after the update and hits the old entry.
     - ``FIX_UPDATE_REPLAY`` 0, "header used a stale entry"
     - The update sends lookups in stages 2 to 4 back to the replay list (specification rule, confirmed).
   * - A fill frees its miss entry while a younger header to the same block is in stage 2 or 3. The younger header then decides without the miss entry and leaves before the waiting header, which replays only afterwards.
     - ``FIX_FILL_REPLAY`` 0, "same-block headers left out of order"
     - A fill also sends the lookups in stages 2 to 4 back to the replay list, behind its waiting headers. This applies to every fill, including one that installs nothing because its block is watched or stale.

Counterexamples for the testbench
---------------------------------

Each sequence comes from the shortest trace that the model found. It is written as port events on ``remap_bank``, or on the top where the step needs it. B is a block with its home in bank k, and its remap-table entry is zero. Cycle numbers are the pipeline model's, with the header's arrival at the bank input register as cycle 1, and a bench should sweep each pulse over a few cycles around them. Each sequence should become a directed case of the bank and top benches and pass on the RTL.

Double pick, at the bank ports
   #. Host write W1 to line 0 of B, then host read R2 of the same line. Both reach bank k.
   #. ``watch_arm`` for slot 1 with B.
   #. W1 reaches lookup and starts the hold in slot 1.
   #. ``watch_arm`` for slot 0 with B, in any cycle before slot 1 is idle.
   #. The bank answers ``watch_refuse`` on slot 0. R2 goes into the hold buffer behind W1 and leaves after it. The faulty design acks slot 0 and sends R2 to the old frame ahead of W1.

Arm while the other slot is releasing, at the top
   #. Set CTRL.migration_enable with free frames on channel 1, and load channel 0 until B is offered.
   #. Let the first migration of B reach its update. Keep a host write of B in the hold buffer by sending it after the commit ack, and hold the out credit of bank k so that it cannot leave after the update.
   #. Keep B offered on a loaded channel so that the second buffer arms B while slot 0 is still releasing.
   #. The bank answers ``watch_refuse`` to the second arm until the held write has left. The faulty design acks the second arm, and its copy of B can pass the held write or free the frame that the write is sent to.

Cancel crossing the commit, at the bank ports
   #. ``watch_arm`` for slot 0 with B, and wait for ``watch_ack``.
   #. ``commit_req`` for slot 0. The bank answers ``commit_ack``.
   #. Three host reads of B. Two fill the two-entry hold buffer. For a 32-entry buffer, send 33 reads, with the out credits held so that nothing drains.
   #. The bank asserts no ``watch_cancel`` and stalls the third read until ``update_valid`` for slot 0. All held reads then leave in order for the new frame.

Early return of the old frame, at the top
   #. Migrate B once, so that its entry says remapped on channel 1.
   #. Load channel 1 and start a second migration of B to channel 0.
   #. Hold the out credits of bank k so that a host read of B, sent during the watch, is still waiting for its grant when the table write is granted.
   #. The old frame appears in FREE_COUNT only after that read has been granted and ``slot_idle`` has risen. The faulty design pushes it back as soon as the table write is granted.

Stale entry after the update, at the bank ports (cycle numbers from the first arrival)
   #. Cycle 1, host read R1 of B, with B not cached. R1 takes a miss entry in cycle 5.
   #. Cycle 6, ``fill_valid`` for R1's miss together with ``watch_arm`` for B.
   #. Cycle 7, R1 issues again. Cycle 8, ``commit_req``. Cycle 9, ``update_valid``.
   #. R1 replays once more and leaves for the new frame. The faulty design sends it to the old frame.

Fill during the watch, at the bank ports
   #. Cycle 1, host read R1 of B, with B not cached. R1 takes a miss entry in cycle 5.
   #. Cycle 4, host read R2 of B. Cycle 5, ``watch_arm`` for B.
   #. Cycle 6, ``fill_valid`` for R1's miss, while R2 moves from stage 2 to stage 3.
   #. R1 leaves before R2, both for the old frame. The faulty design sends R2 first.
