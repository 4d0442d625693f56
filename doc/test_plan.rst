Test plan
=========

The top-level testbench ``brodick_rmc_tb`` (``tb/brodick_rmc_tb.sv``) drives ``brodick_rmc`` at its
ports only, and checks what it sees there against the interface document and the reference model
in ``model/rmc_ref_model.sv``. It was written from the interface and specification documents, not
from the RTL. Every run prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
progress watchdog ends a run that stalls (see Checks in every run).

You build the bench with Verilator from the project's root::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
       --top-module brodick_rmc_tb -Irtl/common <cell models> <RTL files> models/*.sv \
       tb/*.sv model/rmc_ref_model.sv -Mdir build/tb/obj -j 2

The RTL files are every file under ``rtl/`` except the port-only ``rtl/top/rmc_pll.sv``, which the
behavioural PLL in ``models/rmc_pll_model.sv`` replaces. The clock gate and clock mux wrappers
instantiate ASAP7 cells (``ICGx1``, ``INVx1`` and ``AO22x2``), so the cell models must be given
too, from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Without ``-Wno-fatal`` the build stops on
lint warnings. The bench files include the two packages
themselves, so the file order does not matter, but the build must run from the project's root.
You start a run with ``build/tb/obj/Vbrodick_rmc_tb +test=NAME``. ``tb/runs.txt`` lists the
plusargs of every run. ``+period_ns`` sets the ``ref_clk`` period (10 ns by default), and
``+seed`` seeds the random choices. Each run lives in an initial block of its own, which starts once the
plusargs are read and seeds its own process, so that the simulator builds each run as a function of its own.

Every run must pass from any start state and with any seed. ``make bench-seeds`` builds the bench
once as above, in ``build/bench_seeds/obj``, and runs every run of ``tb/runs.txt`` with
``+verilator+seed+1`` to ``+verilator+seed+8`` from a random start (``+verilator+rand+reset+2``)
and with seed 1 from all ones (``+verilator+rand+reset+1``). It starts ``BENCH_JOBS`` runs at a
time (4 by default), stops a run after ``BENCH_TIMEOUT`` seconds (180), keeps each run's log in
``build/bench_seeds/logs`` and prints a table of the results. A run passes only when its last line
is ``BENCH PASS``, so a run that prints ``BENCH FAIL``, crashes or is stopped fails. You pick runs
with ``BENCH_TESTS`` and seeds and start states with ``BENCH_POINTS``, as SEED:RESET pairs, for
example ``make bench-seeds BENCH_TESTS=migration BENCH_POINTS=5:2``. ``make bench-cases`` builds
the bench with each bad case ``tests/cases/bench_*.sv`` bound into it, and on a copy of the RTL
with each ``tests/cases/bench_*.patch`` applied, as a mutant would be, and requires one of its
checks to fail in each. ``bench_queue_no_bypass.patch`` takes away the bank queue's bypass of a
lone header (``||`` to ``&&`` in ``next_valid``), which costs every uncontended hit one cycle
within the limit of nine; only the ``latency`` run fails on it, at seed 1 from a random start. The scenarios that a run needs, such as two
migrations from one bank at once, are built by the traffic and then checked, so they do not
depend on the seed.

Environment
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Behaviour
   * - Clocks and resets
     - ``brodick_rmc_tb.sv``
     - ``ref_clk`` at 100 MHz and ``axi_aclk`` at 500 MHz. ``scan_clk`` stays at 0 except in the
       ``passthrough`` run. The core clock comes from the PLL model, and the bench runs on
       ``core_clk_out``. Inputs change and outputs are sampled on the falling edges, so the bench
       does not depend on the order of events at the rising edge. ``mig_wr_ready`` is the one
       exception: it is drawn on a falling edge and driven just after the next rising edge, so
       that the channel models see on each falling edge the value that the next rising edge takes.
   * - Host driver
     - ``rmc_host_driver.sv``
     - Offers a read and a write header every cycle, or one header at a time. Blocks come from a
       pool and a list of hot blocks, each hot block with its share of traffic and of writes.
       Every header has its own tag and random attributes. A single header that a run sends is
       offered ahead of the pool traffic on its port. A run can also offer the pool's blocks in
       order, one after another.
   * - DDR channels
     - ``rmc_ddr_channel.sv``
     - Four models with eight slots each. Requests finish in order after a random service time
       (20 to 60 cycles for most, with 10% outliers, set per run), and each finished request
       returns one ``ddrN_req_credit``. Host writes store a line that names the write, host reads
       check the line they find, internal reads return four ``mig_ret`` beats with their tag, and
       internal writes wait for their four ``mig_wr`` beats. A run can also let a model finish at
       most one request every given number of cycles, which is the rate at which that controller
       takes requests. ``mig_wr_ready`` is 1 except in the hot-order phases of the ``migration``
       run, where it is 1 in 60% of the cycles, and while the ``counterexamples`` and
       ``open_release`` runs fill a hold buffer, where it is 1 in 20%. While ``ddrN_rst_n`` is 0
       the model finishes what it holds, drops returns and forgets its slots. The bench can hold
       back the return of chosen table lines.
   * - Device memory
     - ``rmc_scoreboard.sv``
     - One line store for all four channels, keyed by channel and line address. The remap table
       lies at ``TABLE_BASE`` 0x0C00000 and starts cleared. Firmware can write table entries
       directly, and then also copies the block's lines to the new frame. For blocks that are
       written before they are read, such as the 10,000 blocks of the ``drain_order`` run, it
       writes the entry alone.
   * - AXI4-Lite master
     - ``rmc_axi_master.sv``
     - One read or write at a time, with a time-out. A transfer that ``axi_aresetn`` cuts is
       reported as dropped. Two reads can also be offered in a row while ``axi_rready`` is held
       at 0.
   * - Reference model
     - ``rmc_ref_model.sv``
     - Header fields, home channel, cache set and tag, sketch indices, table line and entry,
       internal tags, SEC-DED encoding and decoding, the load average, the free-list refill rule,
       the register file and the per-block order of headers.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Location
     - A host header leaves on the channel and frame that its block held at some time between its
       acceptance and its departure, or on the target of the block's migration in progress. Only
       bits 33 to 6 may change.
   * - Data
     - A host read finds in the DDR model the line of the last host write to that line accepted
       before it. A write lost during a migration, or a stale copy, fails this check.
   * - Order
     - Headers to one block leave in the order they were accepted, a read before a write of the
       same cycle.
   * - Loss and duplication
     - Every accepted header leaves once. A header with an unknown tag fails, and the run fails if
       headers are still outstanding at its end.
   * - Source writes
     - A migration that completes has sent no host write to its old frame after its first copy
       read. Writes that passed their lookup before the arm are granted before the acknowledge,
       and later ones wait in the hold buffer, so only a copy that is then cancelled may have any.
   * - Misses
     - A block's header leaves only after a table line holding its entry has returned since the
       last core reset. Table requests go to the table line's home channel, with the entry index
       and the bank in the tag.
   * - Internal requests
     - Internal tags use only their fields. Copy reads start from the block's current location,
       copy writes go to a free frame of another channel and follow all 64 reads. Each internal
       write has four ``mig_wr`` beats in order with the right strobes. The table write follows
       the whole copy and carries the entry of the copy's target.
   * - Migrations
     - A block is never copied on both staging buffers at once, and no frame is given twice.
       ``MIG_COUNT`` equals the updates seen at the ports.
   * - Latency
     - Every host header leaves within 2,000 cycles of its acceptance, and within 6,000 cycles
       when its block was being migrated meanwhile. A held header can wait for the whole copy and
       then for a copy read phase with priority on its new port, and the migration runs slow
       their loaded channel to 40 to 80 cycles a request.
   * - Port turns
     - A host header at the head of its bank FIFO leaves among the next 16 headers that its DDR
       port sends, its own included. Only headers whose head instant is known from the ports are
       judged (see Head of a bank FIFO below).
   * - Copy read share
     - Between the first and the last read of a complete copy read phase, the source port sends
       at most 21 host headers, plus one for every three other internal headers, or part of three,
       that it sends in that time (specification, DDR port arbitration). Every internal header on the port except the phase's own 64 reads counts as
       other. Each phase prints its counts, and a phase cut short by a cancel or a core reset is
       not judged.
   * - Ready and reset
     - ``host_*_ready`` is 0 while ``rst_n`` is 0 and until firmware sets ``CTRL.enable``. A DDR port
       sends nothing while its ``ddrN_rst_n`` is 0, except in the first cycle of the reset,
       where the channel model drops the header and the run prints a note. All four
       ``ddrN_rst_n`` move together. The AXI
       port accepts and answers nothing while ``axi_aresetn`` is 0.
   * - Progress
     - While work is pending, some request must complete at least once every 6,000 core cycles: a
       header or a credit on a DDR port, a line or write beat on the migration ports, or a header
       taken at a host port. Work is pending while a header is outstanding, a channel model holds
       a request, a line waits for the return port, a copy is in progress, or a host port offers
       a header after ``CTRL.enable``. Every accepted header must also leave within 6,000 cycles,
       the latency limit of a header whose block was migrated, which is the longest legal wait.
       Either miss ends the run at once with ``BENCH FAIL``, and every run prints its longest wait.
       An AXI transfer with no response in 4,000 ``axi_aclk`` cycles and a run longer than its
       time limit (200 us, 300 us for the runs that migrate) end the run the same way
   * - Error counters
     - ``ECC_CORRECTED`` and ``ECC_DETECTED`` read 0 at the end of every run that injects no error.
       The ``passthrough`` run reads them before it enters test mode.
   * - Start state
     - The block may start with any register value. The bench holds all three resets from time 0
       and judges the core outputs only after three ``core_clk_out`` edges, and the AXI outputs
       only after three ``axi_aclk`` edges in reset. Before that the DDR channel models ignore
       their ports.

Head of a bank FIFO
~~~~~~~~~~~~~~~~~~~

The bench counts every header on each ``ddrN_req`` port as it is sent, host and internal apart.
The moment at which a host header reaches the head of its bank FIFO is not seen at the ports,
because the FIFO of a bank drains to all four ports and its input depends on the bank's queue,
misses and hold buffer. The bench does not look inside the block either, since the same bench
runs on the netlists, where the crossbar FIFOs have no names. It therefore judges only headers
whose head instant follows from the hit pipeline in the specification.

Such a header is taken while its bank holds no other host header, and it remains the only one
of its bank until it leaves. Its block's entry was installed from a table line that returned at
least 32 cycles before the handshake, with no table read of the block since. A header that finds
its bank empty in this way is an uncontended hit, which enters the empty FIFO at the end of cycle
6 and is at its head in cycle 7, where cycle 0 is the handshake. The bench counts the headers
that the port sends from cycle 8 on, the first cycle in which a header arbitrated in cycle 7 is on
the pins, up to and including the header itself. The ``latency`` run measures these 8 cycles from
handshake to pins.

A header is not judged when something in its bank could stall its lookup and move the head
instant later than the count assumes:

- a table line for a block of its bank returned, or a table write of such a block was sent,
  within 32 cycles before its handshake or by its cycle 8
- a table read of its own block was sent while it waited, which shows that it missed
- a migration of a block of its bank was in progress at its handshake or started while it
  waited

Every run prints the number of judged headers and the largest count, and the ``migration`` run
builds a phase in which many of them wait during copy read phases.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Warms 512 blocks on distinct sets, then offers hits on both ports every cycle for 5,000
       cycles with fast channels, and prints ``FIGURE hit_requests_per_cycle`` over the last
       4,000. The rate must be at least 1.99. This window gives the power activity. The low load
       threshold is then set to half a credit and migration is enabled for 3,000 cycles with frames
       in every free queue. The testbench rebuilds each channel's load average from the DDR ports.
       A pause of about 20 cycles in the random traffic can bring a channel below the threshold
       (3 of 24 seeds), and a migration may then start toward that channel only. Each first copy
       read must follow such a dip within 400 cycles, and each first copy write must go to a
       channel that dipped.
     - R7, R11
   * - ``latency``
     - Sends one header at a time, read and write, to eight cached blocks in every bank, and
       prints the largest hit latency of the four banks as ``FIGURE hit_latency_cycles``. Each
       bank's largest must equal the hit pipeline of the specification, 8 cycles with the bank's
       queue bypassed when empty (the reference model's pipeline depth), and none may exceed 9,
       so a lost cycle fails although it keeps within the limit. It then takes five blocks of an unused set in every bank and reads them one at a
       time in the order A B C D D C B A E A B C D E. Each block must cost the number of table
       reads that tree pseudo-LRU gives for this order (1, 1, 1, 2 and 2).
     - Hit pipeline, pseudo-LRU
   * - ``passthrough``
     - Checks ``fab_out`` against ``fab_in`` two cycles earlier for 2,000 cycles and measures one
       marked transfer as ``FIGURE passthrough_cycles``. For 500 of those cycles ``scan_clk`` runs
       at 100 MHz with ``test_mode`` at 0. Every ``core_clk_out`` period must then stay within 2%
       of the PLL's, and ``ID``, ``PLL_CTRL`` and ``CTRL`` must read as before. At the end it sets
       ``test_mode`` and runs ``scan_clk`` again, and ``core_clk_out`` must follow it.
     - Pass-through, clock muxes, R10 (clock leaves the block)
   * - ``migration``
     - Loads channel 0 with slow service and four hot blocks in bank 0. With migration still off,
       two read-only blocks at 20% and 15% of traffic take 40 and 24 headers, so that both are
       in the hot list and the first is the hottest, and ``STATUS`` must show channel 0 loaded.
       Two blocks at 10% and 5% (half writes) then join, and migration is enabled. The second
       staging buffer takes the second block while the first is being copied. New blocks join
       the pool every 100 cycles so that misses run alongside. The run needs completed
       migrations, two overlapping migrations from one bank, copy phases within 2,000 cycles and
       at most 32 host headers on the source port during a copy read phase. It then loads the moved block's new channel, which must move
       that block again, reads back every moved block and checks ``MIG_COUNT``,
       ``CANCEL_COUNT`` and ``FREE_COUNT``. It prints the outcome of review case 5 as a
       ``NOTE`` line and does not fail on it.

       A third phase repeats a hot-order test in every bank, each after a core reset, with
       ``HOT_THRESHOLD`` at 8 and ``mig_wr_ready`` at 60%. Only the bank's own channel is slow, and
       the others are served without outliers. After one read of each block has fetched its entry (a
       read that finds the miss still open merges into it and reports no hit), the blocks are read
       in rounds of one read each, so that reads of one sketch counter lie apart. Lukewarm blocks
       take 10 reads in all, the hottest block 40 and the second hottest 13, so that in bank 0, with
       six lukewarm blocks, the hottest takes entry 6 and the second entry 7 of the hot list.
       Sixteen more blocks take 7 reads each. Eight share their row 0 sketch counter with the
       hottest block and eight their row 1 counter with the second hottest, and in each group the
       block's own counter in the other row lies in a different one of the eight lanes of its word.
       The estimate of each is its own count, so a counter lane that reads high in either row lifts
       one of them over the threshold. The read that reaches the threshold goes to one block at a
       time, since hits may leave out of order and the hot list fills in the order of its hits.
       Thirty-two cold blocks of the bank are then read twice more while the bank's channel is
       stalled, so that their headers fill the bank queue and replay until it runs again. Each of
       these hits reports the estimate stored at its first pass, three in all, and none of these
       blocks may migrate.
       Migration is then enabled, and once the first copy has started 20 writes to its block wait in
       the hold buffer. The first migration must take the hottest block and the second the second
       hottest, the second copy must start before the first has finished, and no block below
       the threshold may migrate. The lukewarm blocks then load the channel again while the moved
       hottest block stays the hottest entry, and one more migration runs, whose copy reads must
       come from where its block lies. Bank 2 has frames only on channels 1 and 3, so that its
       update names an odd channel, and the second hottest block of bank 1 is remapped by firmware
       to a frame on its own channel. While the copies run, the table line of a block in the next
       bank is held back until half of the first copy has returned. The phase blocks have bit 24
       set, so that their copy data read as remapped entries and a copy beat taken as that block's
       fill would send it astray. The moved blocks are read back, and ``FREE_COUNT`` and
       ``MIG_COUNT`` are checked.

       A fourth phase, after a core reset, checks that every counted hit reports to the hot list
       wherever its header waits in the bank queue. With ``HOT_THRESHOLD`` at 16, one block of
       bank 0 is read in 20 bursts to the empty bank, each taken in four cycles in a row: a read
       and a write of two other cached blocks in each of three cycles, then the block's read
       alone, so that it is counted. Every burst must be taken in four cycles. Light traffic over
       256 cached blocks then loads channel 0, and the block must be the first to migrate. Every
       other block is read three times at most.

       A fifth phase, after a core reset, loads a channel on which no block is hot. With
       ``HOT_THRESHOLD`` at 32, block 0 takes 40 reads on its home channel 0. Light traffic over
       256 cached blocks of bank 1 then loads channel 1 alone, and no copy may start in the 3,000
       cycles with migration enabled.

       A sixth phase, after a core reset, holds host headers at the FIFO heads of a copy's source
       port. With ``HOT_THRESHOLD`` at 16, two blocks of bank 0 take 41 and 31 reads, and reads
       of 96 cached blocks of bank 0 load channel 0. Banks 1 to 3 each have 16 blocks that
       firmware remapped to channel 0, one set each. From the first copy read on, the pool traffic
       stops and every bank sends one header at a time, the next only after the last has left,
       bank 0 to its pool blocks. A header of banks 1 to 3 then finds its bank empty and is judged
       by the port turn check, while copy reads and the headers of the other three banks compete
       for port 0. Both hot blocks must migrate, both read phases must be judged for their host
       share, and at least 16 judged headers must wait during a read phase.
     - R1, R2, R3, R4, R5, R6, C4, C5, C6, sketch, hot list
   * - ``miss``
     - Sends traffic to new blocks and to blocks that firmware remapped before enabling, and bursts
       of five headers to cold blocks, each of which must cost one table read. Streams of 24 reads
       and 8 writes to cold blocks of unused sets, one header every zero to three cycles across the
       fill, must also cost one table read each, since a lookup that read the ways before the
       install is replayed. So must 24 more cold blocks, each read once more 0 to 23 cycles after
       its held table line is let go, so that the second reads issue in every cycle around the
       install. In every bank, six
       reads of cold blocks are then held back at the return port, so that they take miss entries 0
       to 5. A read and a write of one more cold block take the lowest free entry, from 6 down to 0
       as the held reads are let go one at a time, and the write must join the read's entry, so that
       the block costs one table read. While the last of them is held, reads of cached blocks of the
       bank must pass it, since a lookup stalls only when no entry or place is free. Two rounds
       follow, each with migration off at first. The bench heats one block of bank 0 until it is the
       hottest on loaded channel 0 and stops its traffic. It then evicts the block with four new
       blocks of its set, repeating until a read of the block costs a table read, and holds that
       table line back on the return port. Migration is then enabled, so the watch is armed with the
       miss open, and a write and a read of the block merge behind it. In round 0 the fill is
       released at once and must return during the copy. In round 1 it is released after the table
       write and must return after it. Each migration must complete. In round 1, five held misses
       of other blocks of bank 0 are open while the block's miss opens, so that it takes a later
       miss entry than in round 0, and they are let go at once. Once the copy runs, migration is
       stopped, the table lines of the four blocks that evicted the block are
       held back, host traffic is kept off bank 0, and a
       double error is armed for bank 0 once no table read of the bank is outstanding. After the
       update each of the four blocks is read once, and exactly one must miss, since the update
       takes one way and the stale miss installs nothing. The updated block must then hit, and a
       new block of bank 0, read twice, must cost two table reads and one ``ECC_DETECTED``,
       because the armed error belongs to the next install from a table fill and not to the
       update.
     - R1, miss entries
   * - ``ecc``
     - Injects a single error into a fill in bank 1 on a remapped block, a double error in bank 2
       and an error on the overall parity bit in bank 3. ``ECC_INJECT`` bit 31 must read 0 after
       the write, which arms the injection, the counters must count, the remapped block must still route to its frame, and
       the double error must cost a second table read. It then injects a single error at each of the
       64 code bits, one unused set a bit with the sets spread over the four banks, into each of
       the four fills of the set. Four fills of new blocks into an empty set take all four ways, so
       every way holds an error at that bit. Firmware remaps the four blocks to frames drawn from
       the whole 28-bit range, so that the high frame bits are set too. Each block must then route
       to its frame with one table read, ``ECC_CORRECTED`` must have grown and ``ECC_DETECTED``
       must not.
     - Cache entry code
   * - ``credits``
     - Stops all four channels under full traffic. Ready must fall and at least one port must
       use all eight credits. Because ready is shared, the first full bank queue stops the other
       ports short of eight. For each channel ``LOAD`` must lie between the model's settled values
       from below and from above for its credits in use (121 to 128 for eight), and a channel
       with every credit in use must show as loaded in ``STATUS``. The run then stalls one channel
       alone, drains, and checks that ``LOAD`` and the loaded mask return to 0.
     - R11 (queue full)
   * - ``reset_core``
     - Heats one block of bank 0 before migration is enabled, then asserts ``rst_n`` alone during
       its migration under load. A core register must answer SLVERR
       during the reset and ``PLL_DIV`` must answer. After release every core register must hold
       its reset value and ready must stay 0 for 500 cycles until firmware sets ``TABLE_BASE`` and
       ``CTRL.enable``. The host driver keeps its header valid through the reset, so the first
       header is offered in the first cycle after the reset ends. A second reset of 20 ns follows
       in plain traffic. After each reset ``LOAD`` is read back to back from its release, and the
       first three answers must read 0, since no credit is in use.
     - R9, C3
   * - ``reset_other``
     - Asserts ``axi_aresetn`` alone during a read and traffic, then reads ``ID`` in the first
       cycle after release. Core registers and host traffic must be unaffected. Asserts
       ``ref_rst_n`` alone during traffic: a PLL register read during the reset must answer
       SLVERR, and a read in the first cycle after it must answer SLVERR or the reset value.
       Finally it sets ``PLL_DIV`` to 8 and checks that a reference reset brings it back to 10
       and the PLL locks again.
     - R8
   * - ``reset_all``
     - Starts a write to ``HOT_THRESHOLD`` and, 0 to 15 AXI cycles later with a random phase,
       asserts all three resets at their minimum lengths (20, 20 and 50 ns), the core reset
       alone, or the AXI reset alone. After each, the write must have answered OKAY or SLVERR
       (core reset alone) or left the old or new value (AXI reset alone), and every domain must
       restart.
     - R9, C3
   * - ``axi``
     - Reads every register's reset value, writes every RW register whole and byte by byte,
       writes the read-only registers, checks DECERR on six unmapped addresses and SLVERR on core
       registers during a core reset. It offers a read and a write in the same cycle, and two
       reads in a row with ``axi_rready`` held at 0 for 12 cycles, which must give two answers in
       order. It pushes 20 frames to channel 0 and fills the free list to 64 frames, 16, 14 and 14
       on the other channels with one push with no strobes. A push of a frame homed on another
       channel, and a push to each channel once the list holds 64 frames, must answer SLVERR with
       no effect, and ``FREE_COUNT`` must read each channel's frames in its 7-bit field (interface,
       ``FREE_PUSH`` and ``FREE_COUNT``).
     - Register map
   * - ``counterexamples``
     - Case 1: one block with 40% of traffic on the loaded channel while both staging buffers
       are free, so that the second buffer could pick it again. Case 2: a block that draws 50% of
       traffic, reads only until its last copy beat, after which the bench stalls the table
       line's channel for 400 cycles and half of the block's headers become writes, so that the
       hold buffer fills after the commit. The migration must complete, and the data check must
       find every write. In both cases the block takes its headers before migration is enabled,
       so that it is the hottest when the first offer is taken.

       A further phase releases held headers under traffic, in eight rounds, each after a core reset.
       Two read-only blocks of bank 0 take 20% of traffic each and migrate at once, one on each
       staging buffer. After its last copy beat each block's headers turn half writes, so that
       they wait in the hold buffer from the commit, and they keep coming for 300 cycles after the
       update, below the rate at which the release sends them to the fast new channel. A header
       that arrives in the cycle in which the hold buffer runs empty must leave after the held
       headers. Both watch slots must release, both migrations of every round must complete, and
       every header must leave once, in order, for a place its block held.

       A final phase, after a core reset, cancels a migration while the other staging buffer is
       free. A decoy block and the block, both read-only in bank 0, take 20% of traffic each and
       migrate at once, the decoy first. Once the decoy's migration has completed, copy writes are
       slowed to 20% ready and 40 writes to distinct lines of the block fill the hold buffer,
       which must cancel the migration. The block's traffic then stops, and reads of 256 cold
       blocks of bank 0 keep channel 0 loaded with migration still enabled. The block, still the
       hottest, must be copied again and updated. Since the cancelled slot holds the block until
       its release has ended, the new copy may not read the old frame while the held writes are
       still on their way to it. The new migration must pass the source write check (see Checks
       in every run), and every line of the block is read back.
     - C1, C2
   * - ``drain_order``
     - Firmware remaps 10,000 blocks of the three banks other than a random bank s to distinct
       frames on channel s. The controller of channel s takes one request every 5 cycles and the
       others one a cycle. For 20,000 cycles the write port offers a header to the next of these
       blocks in every cycle, so every header misses and the miss entries of three banks fill and
       drain all the time. Every header must reach port s within 2,880 cycles of the last beat
       of its table line. Once the line has returned, the entry's last header is picked within 32
       picks of the bank's drain, and a host header at the head of its bank FIFO leaves within 16
       headers sent on its port, so 36 headers of its bank, the FIFO's four included, go ahead of
       it in at most 36 x 16 = 576 headers on port s (specification, Misses and DDR port
       arbitration). At one request every 5 cycles that is 2,880 cycles. The bench judges the
       waiting headers every 16 cycles as well as each departure, and prints the longest wait,
       243 to 256 cycles at the nine seed points on the RTL of commit f47aba2, whose banks drain
       their filled entries round-robin.
     - Miss entries
   * - ``open_miss``
     - One block of each bank lies on a random channel s, the block of bank s at home and the
       other three remapped there by firmware. With ``HOT_THRESHOLD`` at 16, ``EPOCH`` at 0,
       four free frames on each other channel and migration enabled, the read port offers the four
       blocks in turn in every cycle, and the controller of s takes one request every 7 cycles.
       Each block's first read misses and its later reads reach the bank while the miss is open.
       Once the table line has returned they must look up the cache and hit, so that every block
       becomes hot and moves. Every block must complete a migration off s within 10,000 cycles of
       the first read. The four copy read phases take their turns on port s, each with at least
       three of every four headers at one request every 7 cycles, about 600 cycles, so the four
       blocks need about 3,300 cycles with the last write phase. That is what the rounds that
       moved all four blocks took on the RTL of commit 7e2879e, and the limit is three times it.
       The run has up to six rounds, each after a core reset with new blocks and a new channel,
       and stops after the first round that leaves a block on s, because whether a miss stays
       open under this traffic depends on the phase of the arrivals. On that RTL 5 of the 14
       rounds run at the nine seed points moved all four blocks, and each of the nine runs
       failed in its first, second or third round. On the RTL of commit f47aba2 every round
       moved all four blocks, in 3,434 to 3,634 cycles.
     - Miss entries, hot list
   * - ``open_release``
     - Block B, homed on a random channel s, is read in about three cycles of ten while the
       controller of s takes one request every 6 cycles and four frames wait on each other
       channel. Once its copy has started, copy writes are slowed to 20% ready and the host
       writes B 60 times, one every other cycle, which fills the hold buffer and must cancel the
       migration. The reads go on at the same rate. The release must end, and B, still the hottest
       block on the loaded channel, must be copied again and updated within 5,000 cycles of the
       cancel. The release sends at most 32 held headers at one request every 6 cycles, and a copy
       takes its 64 reads in at most 3 of every 4 headers on the port, about 500 cycles, then 256
       write beats. With ``+retry_read_percent=10`` the reads drop to one cycle in ten after the
       cancel, below the rate at which port s drains them, and B then moved within 1,435 to 1,886
       cycles of the cancel at the nine seed points on the RTL of commit 7e2879e. On the RTL of
       commit f47aba2, at the default rate, B moved within 1,106 to 1,366 cycles of the cancel.
     - Watch and hold, C5
   * - ``full_queue``
     - Block B of a random bank k is remapped by firmware to a frame on a random channel s other
       than k, and read in every cycle while the controller of s takes one request every 6
       cycles. Firmware pushes 16 frames to the queue of s and 4 to one other channel t, the only
       quiet channel with frames. B must move to t within 5,000 cycles of ``CTRL`` 3. The fill of
       the source channel's queue may not hold the migration back (interface, ``FREE_PUSH``). With
       ``+slow_frames=15`` the run pushes 15 frames instead, and B then moved in about 950 cycles
       on the RTL of commit 7e2879e. With 16 frames B moved in 948 to 958 cycles on the RTL of
       commit f47aba2.
     - Free list
   * - ``quiet_copies``
     - Every controller takes one request every 6 cycles and returns its credit 15 to 25 cycles
       after it takes the request, and six frames wait on every channel. Two blocks of each bank
       are read 30 times each, then the two blocks of a random channel s are read in every
       cycle until s shows loaded, and migration is enabled. When the first copy read appears the
       host stops. A copy's own reads and writes then fill the credits of its source and target.
       The load leaves them out (specification, Load), so once the last host request has
       finished no channel is loaded. No copy may start later than 400 cycles after that, the
       time that the ``workload`` run also allows from a decision to its first copy read, and
       after 3,000 more cycles ``STATUS`` must show no migration in progress and no loaded
       channel. On the RTL of commit 7e2879e 5 or 6 more migrations started in those 3,000
       cycles, and on that of commit f47aba2 none did.
     - Load
   * - ``hot_list_fill``
     - Fills the hot list of a random bank k, whose eight entries are set by the top
       (specification, Bank ports). With ``HOT_THRESHOLD`` at 2, four new blocks of k are read
       twice each, one read at a time, so that each second read hits with an estimate of at least
       2 and enters the list. Firmware has moved the first of them, A, to a frame on a random
       channel s other than k. ``EPOCH`` is then 256 for ten epochs. Each sweep comes at most 256
       + 128 cycles after the last, and eight sweeps halve any 8-bit count to 0, so every count in
       the list and the sketch is then 0. Four more blocks of k enter in the same way. Each finds
       a free entry, so no entry is replaced and A stays in the list. With ``HOT_THRESHOLD`` at
       255, A is read once, which refreshes its count, and 32 blocks homed on s are read in turn
       while the controller of s takes one request every 6 cycles. Four frames wait on every
       other channel. Once ``STATUS`` shows s loaded, migration is enabled. A is the only
       hot-list entry on s, so its copy must start within 400 cycles, the time that the
       ``workload`` run allows from a decision to its first copy read. A list that replaces its
       coldest entry while it still has a free one loses A, whose count of 0 is the lowest, and
       starts no copy. The copy started 21 to 33 cycles after ``CTRL`` 3 at the nine seed points,
       and the run simulates about 8 us.
     - Hot list

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
   * - ``hit_requests_per_cycle``
     - ``workload``
     - at least 1.99
   * - ``hit_latency_cycles``
     - ``latency``
     - at most 9
   * - ``passthrough_cycles``
     - ``passthrough``
     - exactly 2

What is not tested
------------------

The bench cannot see inside the block, so the following are checked only through their effect at
the ports:

- The exact sketch counts and hot-list contents. They are seen only through the choice of block:
  the hot-order phases of the ``migration`` run require the order of the first two migrations
  and that blocks below the threshold stay put, and the other migration runs wait for the block
  that the bench made hottest. Other migrations pass as long as they are correct.
- The replay of a lookup that read the set just before an update, and the watch acknowledgement
  timing. Both are exercised by traffic to a block during its migration, and only the data,
  order and location checks judge them.
- The epoch halving of the sketch, except in the ``hot_list_fill`` run. That run halves every
  count to 0 and sees the result only through the block that must stay in the list. Every other
  migration run sets ``EPOCH`` to 0.
- The sketch's index functions, which the specification does not give. Blocks that share a
  counter are built with the reference model's functions, and a design with other functions
  only loses those collisions.
- ``scan_en``, the scan chains and ``scan_out``. The scan shift simulation covers them.
- The exact value of ``LOAD`` under varying load. It is checked only at full and at zero load.
- The count of ``ECC_CORRECTED`` after a single error, since every lookup of the set may count
  it again. The bench requires at least one.
- A cancel before the first copy read, which leaves no trace at the ports other than
  ``CANCEL_COUNT``.
- Review case 5 (C5) is reported, not judged, because the design may still cancel such a block.
- The 16-header bound for a host header that reaches the head of its bank FIFO behind other
  headers of its bank, or after a stall in its bank. Its head instant is not seen at the ports,
  so only headers that find their bank empty are judged.

Mutant survivors
----------------

The last full mutant check of the top, on the crossbar's head request register (commit 5d039e9),
caught 29 of 30 mutants over all modules (the bar is 26) and 17 of 20 in control logic (the bar is
14). Every crossbar mutant was caught. The four survivors are all in the bank's RTL: number 17, the
syndrome's bit 2 inverted in the data correction of way 0 in bank 3, number 96, the sketch clear
done held at 1 in bank 2, number 98, the pseudo-LRU reset held on in bank 2, and number 104, the
watch acknowledge state in bank 3. The same check on the mended miss drain, watch release, free
list and load average (commit 894db14) drew the same four as numbers 16, 95, 97 and 103 and again
caught 29 of 30 and 17 of 20. The table gives each survivor of this and the earlier checks.

.. list-table::
   :header-rows: 1

   * - Survivors
     - Why no run fails
     - Test that would catch them
   * - Syndrome bit 2 inverted in the data correction of way 0 (bank 3, number 17)
     - The ``ecc`` run injects the single error at each code bit in one bank only, the bit's
       position modulo four, so bank 3 sees only every fourth position, and none of those in way 0
       shows the mutant
     - Single errors at every data bit of every way in every bank, with the corrected frame
       checked at the DDR port
   * - Pseudo-LRU reset value (bank 1), and the pseudo-LRU reset held on (bank 2, number 98)
     - The ways are cleared at every reset, and any start state of the three bits maps onto the
       zero state by renaming the ways, so no order of accesses to an empty set can show it
     - None at the ports. These are equivalent in effect
   * - Watch acknowledge state (bank 3, number 104)
     - The mutant clears the acknowledged flag in the idle and release states instead of the
       query state. The flag is read only in the armed state, so no output changes
     - None at the ports. This is equivalent in effect
   * - Channel of a hot-list entry rewritten on every insert (bank 0)
     - The entry's channel follows the last lookup, which is the block's own channel for every
       block that has not moved
     - The hot-order phases run one more migration after the moved block stays the hottest. A
       hand-made copy of the mutant at entry 6 still passes
   * - Sketch clear done held at 1 (bank 2, number 96)
     - It only starts the first epoch about 128 cycles early, and the runs set ``EPOCH`` to 0 or
       end before 65,536 cycles
     - A run longer than one default epoch that times a halving, which the run budget does not
       allow
   * - Read clock of the row 0 sketch register file held at 0 (bank 3)
     - Caught in the check before by the row 1 sharing block of the bank 3 hot-order phase,
       which then outranked the second hottest block. With the changed traffic of that phase the
       second hottest block keeps the higher count
     - A sharing block whose reads end after those of its partner, so that its last estimate
       under a dead row 0 is the larger

Bank-level check
~~~~~~~~~~~~~~~~

The check of ``signoff/remap_bank.toml`` draws its mutants from the bank's RTL alone and runs
them in this bench through the bank instances of the top. Before the progress watchdog and the
checks below, it caught 21 of 30 mutants over all modules (the bar is 26) and 15 of 20 in control
logic (the bar is 14). Eleven of these catches were runs stopped by the command's processor-time
limit (10 s plus five times the run's own time), which it counts as caught. Every such run now
ends with a message from the progress watchdog within 6,000 cycles of the stall. The draw is the
same after the change, since it comes from the RTL, and the check now catches 26 of 30 and 18 of
20, all by a failing run. The table gives the fate of each survivor, numbered as in the check's
``mutants.csv``.

A later whole run of the bank with the same bench let mutants 17 and 95 survive. Neither had a
check aimed at it, and both catches had rested on blocks and timing that the bench draws with
``$urandom``, whose sequence follows the start state. The check starts every run from all ones
when that start passes, and from zeros otherwise. Mutant 17 was seen only when the one block that
shared its row 1 counter with the second hottest happened to have its row 0 counter in lane 3.
Mutant 95 was seen only when the other staging buffer happened to be free as a migration was
cancelled. The hot-order phases now cover every lane of both rows, and the ``counterexamples``
run builds the cancel with a free buffer, so that both catches hold from any start. With these
checks the bank's check catches 26 of 30 and 18 of 20 again, 17 by ``migration`` and 95 by
``counterexamples``. Mutant 99, a cancel that never reaches the controller, now counts as caught
because its ``counterexamples`` run reaches the processor-time limit. The run has failed by then,
but goes on through its later phases.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fate
   * - 0: a data bit of way 1 left uncorrected (frame bit 20)
     - Caught by ``ecc``, which now puts single errors at every code bit into all four ways
   * - 5: a syndrome bit of way 3 that loses the code bits below position 48
     - Caught by ``ecc``. Frames across the whole 28-bit range also make clean entries in way 3
       look damaged
   * - 4: a miss entry that still installs after a bank update of its block
     - Caught by ``miss``, round 1, whose held misses put the block's miss in entry 5, the entry
       that the mutant changes. The install takes the double error armed for the next table fill,
       so the updated block misses and the new block does not
   * - 24: a watch slot that leaves its release in the cycle in which a header joins it
     - Caught by ``counterexamples``, in the release rounds of both slots. The header is released
       later with another block's frame, or never
   * - 28: the counted flag of one bank queue place held at 0
     - Caught by ``migration``, phase 4. The block read only from that place never enters the
       hot list
   * - 92 and 106: a lookup that read the ways before a write is not replayed (in every stage, or
       in stage 4 only)
     - Caught by ``miss``. One of the second reads around a fill costs a second table read
   * - 17: the lowest bit of lane 3 held at 1 in every word written to sketch row 0
     - Caught by ``migration``, in the hot-order phase of every bank. The block that shares its row 1
       counter with the second hottest and has its own row 0 counter in lane 3 reads an estimate of
       about twice its 7 reads, above the second hottest's 13, and migrates in its place
   * - 95: a watch slot in its release taken as inactive
     - Caught by ``counterexamples``, in its last phase. The block of the cancelled migration is
       offered and armed on the free buffer during the release, and the new copy reads the old
       frame before the held writes reach it. The source write check fails the completed
       migration, and the order and data checks fail as well
   * - 105: the offer of every bank held valid
     - Caught by ``migration``, phase 5. The empty offer names block 0, which then migrates off
       a channel that is not loaded
   * - 3: the reset value of the pseudo-LRU bits
     - Equivalent at the ports. Every core reset clears the four ways, and any start value of the
       three bits is the zero value with the ways renamed
   * - 12: bit 2 of the forwarded pseudo-LRU touch inverted
     - Equivalent. The bit changes only when the touched way is 2 or 3, and bit 0 then points the
       victim at ways 0 and 1, so no victim changes (all 8 states and 4 ways compared)
   * - 6: the release state of slot 0 ignored when a header to its block reaches stage 5
     - Not observable. After an update the commit has set the slot's holding flag, which sends
       the header to the hold buffer anyway. Only a cancel caused by the other slot's headers
       leaves the flag clear, and the header then goes to the old frame a few cycles sooner
   * - 15: block bit 9 dropped from the row 1 sketch index
     - Not observable against the specification, which does not give the sketch's hash. The
       changed index is still one function of the block, so the estimates remain a count-min
       sketch
   * - 102: the table-read block and entry registers loaded in every cycle
     - Not observable at the top's ports. The table unit reads them only with the request's
       valid, which is unchanged
   * - 107: a slot's block taken from an arm in any state
     - Not observable at the top's ports. The migration controller arms only a slot that its
       bank reports idle

The whole sign-off run of the mended bank (run record Bank sign-off 8) drew its mutants from the
RTL again and caught 27 of 30 and 17 of 20. Over all modules the survivors were 3, 12 and 15, whose
fates are given above. In control logic they were 92, 104 and 105. The ``hot_list_fill`` run was
written for 104 and fails on it at all nine seed points. The mutants check run alone since, with
``hot_list_fill`` in the bench, caught 27 of 30 and 17 of 20 again. It proved its mutant 104
equivalent and drew 110 in its place (``state[s] == WATCH_IDLE`` stuck at 1 in ``bank_watch``, in
the logic of ``u_dispatch.slot_block_next``), which survived with 92 and 105. Since the check proves
104 equivalent while ``hot_list_fill`` fails on the hand-made change, the hand-made change is
probably not the check's mutant, and that difference has not been traced. Mutant 110 is the same
change as 107 of the earlier draw, whose row above gives why it cannot be seen at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fate
   * - 104: entry 4 of the hot list never taken as free
     - Caught by ``hot_list_fill``. The list fills entries 0 to 3 and then 5 to 7, so the eighth
       block finds no free entry and replaces the coldest one, the lowest entry of the lowest
       count. Unless a sweep has halved a count to 0, that is the empty entry 4, and only the
       order of the entries changes. The order decides only between equal counts, where the
       specification leaves the choice free. In ``hot_list_fill`` the first four blocks have
       counts of 0, so the eighth block replaces block A in entry 0, and A is never offered
   * - 105: the table-read block and miss entry registers loaded in every cycle
     - Not observable at the top's ports, the same change as 102 of the earlier draw. The table
       unit stores the block and entry only in a cycle with the request's valid, which still
       follows the allocation one cycle later, and in that cycle the registers hold the values
       of the allocation. With the mutant applied, every run at seeds 1 and 2 from a random start
       and at seed 1 from all ones printed the same log as on the unmutated RTL, cycle for cycle
   * - 92: a header drained from a miss entry while its block's watch slot releases joins the
       hold buffer instead of waiting
     - Not caught, and no run has been added for it. The term judges only headers that leave a miss
       entry. A header from the lookup has a release term of its own, which the mutant leaves alone,
       so host writes to the block during its release do not reach it (the release rounds of
       ``counterexamples`` already send them). The miss entry of a block drains at once when a slot
       is armed for it, and no later header of the block passes the entry until the entry's last
       header has left. A drained header therefore meets the release only when the slot is cancelled
       within a few cycles of the arm, by a hold buffer full of the other slot's headers, or when a
       drained read waits for a credit through the whole copy behind the other slot's release. The
       mutant then sends that header through the release, to the same frame (the old one after a
       cancel, the new one after the update) and in the same place among its block's headers as the
       unmutated bank sends it from the drain once the release has ended. Only the cycle in which
       the slot goes idle changes, which the ports show only when the controller arms that slot of
       the bank again. A monitor bound into the dispatch of the unmutated RTL, not kept in the
       bench, found no cycle after reset in which the term decides, in every run at seeds 1 to 3
       from a random start. In the ``miss`` run 12 to 24 drained headers met an active slot, and
       none of them reached the term. A run that catches 92 would need a long release on slot 0 of
       one bank, a hot block of that bank with a held miss armed on slot 1 during it, and a third
       block of the bank whose arm on slot 1 must follow that copy within a bound. Because the
       controller starts a migration on the lowest free staging buffer and then waits for that slot
       of the bank to be idle, the first buffer would also have to stay busy with a migration in
       another bank for the whole time
