Design review
=============

The plan was reviewed before design work by working concrete cases through it. The table keeps each
fault that was shown, its severity, the fix and the test or run that covers it. Rows R1 to R12 come
from the first review of the plan; rows C1 to C5 from a second reading of the plan; row C6 from a
failing random-start run of the testbench; row P1 from a failing global route of the top. The last column
names testbench runs (``+test=NAME``) and model runs; the test plan gives what each run checks, and
the README gives which runs pass on the current commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to block B passes the lookup just before the watch and waits for a credit while the
       copy read of its line is granted first, so the write lands in the old frame after the copy.
       A fill returning during the hold installs the old mapping. A lookup that read the set just
       before the update uses the old entry.
     - high
     - The watch acknowledgement waits until no header to B that passed the lookup is still
       ungranted, and no copy read goes before it. Fills for a watched block install nothing. A
       lookup that read the set before a fill or update is replayed. DDR controllers keep
       same-address order.
     - Migration model; ``migration``, ``miss``
   * - R2
     - Hot-list entries without a location keep offering a block for its old channel after it has
       moved, and blocks remapped into a channel are never candidates.
     - high
     - Entries carry channel and frame from the lookup, rewritten by the update. The bank offers
       its hottest entry on the channel that the controller names.
     - ``migration``
   * - R3
     - Holding every request to a migrating block for the whole copy fills its bank queue and
       stops both host ports for the rest of the hold.
     - high
     - Reads pass to the old frame during the watch. The hold starts at the first write or at the
       commit, in a 32-entry hold buffer. A full buffer cancels the migration before the commit.
     - ``migration`` (hot block at 5% and 20%); migration model
   * - R4
     - Table-line fills share the return port with copy beats and stretch the read phase.
     - medium
     - Table-line reads wait during a copy read phase.
     - ``migration`` (256 cycles each way with misses in progress)
   * - R5
     - Round-robin gives a copy less than one header in four cycles on a loaded port.
     - medium
     - Copy and table-write headers have priority at their port.
     - ``migration`` under full host load
   * - R6
     - One watch slot per bank cannot serve two staging buffers.
     - medium
     - Two watch and hold slots per bank.
     - ``migration`` (two overlapping migrations from one bank)
   * - R7
     - Under uniform load every migration moves a block to an equally loaded channel and the
       free list drains.
     - medium
     - A target must be below the low threshold.
     - ``workload`` (no migration starts at uniform full load)
   * - R8
     - A reference reset alone moves the PLL's divider and enable at any phase of its clock.
     - medium
     - Divider and enable have a synchronous reset only.
     - Sign-off timing at the PLL pins; ``reset_other``
   * - R9
     - Way and sketch SRAMs power up with random contents, so false hits occur and outputs go
       unknown in four-state simulation.
     - high
     - Every core reset clears the ways and sketch rows before ``host_*_ready`` rises.
     - ``reset_core``; four-state simulation after reset
   * - R10
     - No core clock leaves the block, though its neighbours are timed against it.
     - high
     - ``core_clk_out`` forwarded on the south edge.
     - Sign-off timing; flat timing report
   * - R11
     - With a registered ready, an eight-entry bank queue gives 1.92 requests a cycle.
     - medium
     - Fourteen-entry bank queue.
     - ``workload`` (``hit_requests_per_cycle`` at least 1.99)
   * - R12
     - The kit's only reset flop has no scan twin, so asynchronous resets leave control state off
       the chains.
     - medium
     - Synchronous reset from the synchronized reset everywhere but the synchronizers.
     - Scan shift simulation; count of flops off the chains
   * - C1
     - While block B is being migrated, the hot list still offers B, so the second staging buffer
       arms a second watch on B. The later update names a frame that lacks a write released by
       the first migration.
     - high
     - The hot list never offers a block held by a watch slot, and the bank refuses to arm a
       second slot for it.
     - Migration model (double pick); ``counterexamples``
   * - C2
     - The bank cancels on a full hold buffer after the controller has sent the table write, so
       the table names a frame without the held writes, and the frame returns to the free list.
     - high
     - Commit request and acknowledgement before the table write. After the acknowledgement a full
       hold buffer stalls the bank queue.
     - Migration model (cancel against commit); ``counterexamples``
   * - C3
     - A core reset alone clears the table base and restarts traffic at once, and the DDR credit
       counters restart full while the controllers still hold requests.
     - high
     - ``CTRL`` returns to 0 and ready waits for ``CTRL.enable`` after every core reset.
       ``ddrN_rst_n`` resets the controllers' credits and drops old returns with the core.
     - ``reset_core``
   * - C4
     - Back-to-back copy read phases block table-line reads for as long as migrations continue, so
       the miss entries fill and hits stop.
     - medium
     - Table-line reads get a turn between copy read phases.
     - ``migration`` (miss completion bound during continuous migrations)
   * - C5
     - A block that takes a few percent of traffic with frequent writes fills the hold buffer in
       every attempt and is cancelled again and again.
     - medium
     - None. Writes to the old frame with a dirty-line map and a recopy are not built. The bank
       still cancels such a block, which reports its hits to the hot list again once its release
       has ended, so the controller may pick it again. This stands as a known limit.
     - ``counterexamples`` prints the outcome (open, listed in the README)
   * - C6
     - A copy read waits for credits on its loaded source channel for a whole read phase. With copy
       priority at the port and one request register for every internal header, host headers at
       that port wait until the phase ends (595 to 823 cycles at a FIFO head, and every host
       request stalls once that bank FIFO is full), and a read waiting on the loaded channel holds
       up the other buffer's writes to a quiet one, so the source port passed 35 host headers in
       one read phase (random start 5).
     - high
     - Copy reads have a request register of their own, and every fourth header that a port sends
       while a host header waits is a host header (DDR port arbitration in the specification).
     - ``migration`` (host header wait bound and host headers per read phase), random start 5
   * - P1
     - With the band 92 um tall, the 84 um staging SRAMs (M1 to M4 blocked) leave the traffic along
       the band only M6 over them and the 40 um of migration logic between them. The top's global
       route overflowed 4,995 times after five passes, 4,349 of them horizontal on M4 and M6 over
       and between the SRAMs, and did not converge in 30 of its 50 extra passes.
     - high
     - The band is 110 um tall, which leaves 18 um of M2, M4 and M6 above the SRAMs; the die grows
       from 274.4 to 292.4 um. Floorplan in the specification.
     - run top-groute-3 (top-cts-3 for the failing route)
   * - X1
     - A bank streams one header a cycle to an idle port. Its FIFO holds one entry and sees a push
       and a pop in every cycle. A head request loaded only on a push into an empty FIFO or on a
       pop with an entry behind it empties, and the pushed header is never granted.
     - high
     - On a pop from a FIFO of one entry the head request takes the pushed header's port.
     - ``workload`` (1.998 requests a cycle), ``latency``
   * - X2
     - Registering the head header as well puts an 80-bit load behind every pop, and behind a
       clock gate the gate's enable becomes the endpoint.
     - medium
     - Only the 4-bit port request is registered. The header is read through the pointer in
       parallel with arbitration and goes only to the port register.
     - Setup at the top's clock stage (runs top-cts-4 and top-cts-5)
   * - X3
     - The head register takes about 100 to 130 ps off the 958 ps loop. With 269 ps of clock skew
       between FIFOs the loop still misses.
     - high
     - The core clock trunk (K1 to K7) removes most of the skew between the band's columns.
     - Setup at the top's clock stage and global route
   * - X4
     - A credit returned to the bank when a header reaches the head, rather than when it leaves,
       lets the watch acknowledgement fire before that header is granted (review case R1 again).
     - high
     - The credit stays the registered pop.
     - ``migration``, migration model
   * - X5
     - Stale request bits after a core reset let a port grant an empty FIFO, whose count wraps.
     - high
     - The request register resets to 0 with the count and pointers.
     - ``reset_core``, ``reset_all``, ``make xstate-sim``
   * - X6
     - A head loaded from the array a cycle after the write adds a cycle to the hit latency and a
       fifth cycle to the four-credit loop, so a bank could send only 0.8 headers a cycle.
     - high
     - A push into an empty FIFO, or into one that empties in the same cycle, loads the head
       request directly.
     - ``latency`` (8 cycles), ``workload``
   * - X7
     - ``ddrN_rst_n`` from a flop with an asynchronous clear must still fall when the core clock
       has stopped, must not sit behind the test-mode bypass mux, and must release after the core
       reset so that the recovery check applies.
     - medium
     - Each port has a reset synchronizer of its own on the synchronized core reset, with the
       bypass tied off, off the scan chains like every synchronizer.
     - ``reset_core``, ``reset_all``, ``make xstate-sim``, output setup at sign-off
   * - K1
     - Equal trunk taps feed local trees of 18 to 1,284 registers, whose depths differ by a buffer
       level or more (30 to 40 ps at SS), against 50 ps for port registers from their mean.
     - high
     - The tree stage measures each tap's registers and pads the early taps to the latest.
     - Port-register skew in the clock stage's report and at sign-off (clocks)
   * - K2
     - Registers behind clock gates arrive one gate and a subtree after their tap's registers, and
       FIFO entries that capture from a bank's output registers a few um away then miss hold at FF.
     - high
     - Clock gates hang on gate taps that start a trunk stage earlier, padded by measurement.
     - Flat timing, functional hold at FF
   * - K3
     - A bank's pin is driven earlier by its insertion delay. Unshared trunk on both sides of a
       bank-to-FIFO path costs about 17 ps of hold at 5% variation.
     - medium
     - Each bank pin is aimed by measurement at the top's mean less the bank's insertion delay.
     - Flat timing, functional hold at FF across the bank edge
   * - K4
     - The long-net repair after the build buffers some trunk branches and not their siblings.
     - medium
     - The repair threshold lies above the trunk's 100 um spans, and the trunk is locked.
     - The tree stage's log
   * - K5
     - ``core_clk_out`` left from the clock root, about 330 ps before the port registers' mean,
       while the neighbours time the port budgets against the clock that they receive.
     - high
     - ``core_clk_out`` is fed from the trunk at the port registers' mean arrival, and the host
       link, DDR, migration and fabric ports are budgeted against ``core_clk_out`` at its pin.
     - The slack check of sign-off, and flat timing, on the host link, DDR, migration and fabric
       ports, whose budgets count from ``core_clk_out`` at its pin
   * - K6
     - SRAM clock pins left as tree sinks get an early tree of their own.
     - medium
     - Each SRAM clock pin hangs beside the nearest leaf buffer of the register tree.
     - The clock map's rows for the SRAM pins, setup into the SRAMs
   * - K7
     - In shift the AXI and reference trees are much shorter than the core tree, so paths between
       the domains and the ports of early registers see several hundred ps of offset.
     - medium
     - The chains cross domains through lockup latches. The tester holds the functional inputs
       and reads only the scan outputs, so those ports are untimed in shift (interface document,
       Test ports).
     - Flat timing, shift hold at FF; ``make scan-sim-brodick_rmc``
