Brodick-RMC specification
=========================

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It takes read and write
request headers from the host link layer, finds the DDR5 channel and frame that hold each 4 KB
block, and sends the header to one of four DDR controllers. Blocks that draw much traffic to a
loaded channel are copied to a less-loaded one, and a remap cache sends later requests to their
new frame. The block is built in ASAP7 with a 1.0 GHz core clock from its own PLL, as four hardened
``remap_bank`` partitions under the ``brodick_rmc`` top. The ports and registers are given in
the interface document, and this document gives the design behind them.

Operation
---------

Each header carries its cache-line address in its low 34 bits. Bits 33 to 6 are the block number
B, and two parity bits of B under fixed masks give its home channel h(B). The top registers both
host ports at the pins, computes h(B) on the way into that register, and steers each header to
bank h(B). Each bank keeps a four-way remap cache of 1,024 entries that gives the channel and frame
of every block that it has seen, whether remapped or not. A hit rewrites the header and sends it to
the crossbar, which passes it to the DDR port of its channel. A miss fetches the block's 64-byte
remap-table line from device DRAM, installs the entry and replays the waiting headers.

Each bank also counts accesses in a two-row count-min sketch and keeps a hot list of the blocks
whose estimate has reached ``HOT_THRESHOLD``. The migration controller in the top watches the
credits in use on each DDR port. When a channel is loaded and another is not, it takes the hottest
block on the loaded channel from the four banks, copies it through a staging buffer to a free
frame on the quiet channel, writes the remap table, and updates the bank.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Modules
     - Job
   * - Ingress
     - top
     - ``rmc_ingress``
     - Hash, pin registers, per-bank credits, registered ``host_*_ready``
   * - Bank queue
     - bank
     - ``bank_queue``
     - 14 entries shared by both inputs, one lookup a cycle, bypass when empty
   * - Lookup
     - bank
     - ``bank_lookup``, ``secded_*``
     - Four way reads, SEC-DED check and correction, tag compare, pseudo-LRU, header rewrite
   * - Miss entries
     - bank
     - ``bank_miss``
     - Eight entries of up to four waiting headers, table-line requests, fill install
   * - Sketch
     - bank
     - ``bank_sketch``
     - Two rows of 1,024 eight-bit counters in two 128x64 register files, epoch halving
   * - Hot list
     - bank
     - ``bank_hot_list``
     - ``HOT_ENTRIES`` entries of block, count, channel, frame; the offer to the controller
   * - Watch and hold
     - bank
     - ``bank_watch``
     - Two watch slots and a shared 32-entry hold buffer
   * - Crossbar
     - top
     - ``rmc_crossbar``
     - A 4-deep FIFO for each bank with its head request in a register, four DDR port registers
       with 8 credits each, copy priority with a turn for host headers
   * - Table unit and return router
     - top
     - ``rmc_table_unit``, ``rmc_return_router``
     - Table-line reads for 32 miss slots in turns with copy reads, fills, copy beats
   * - Migration controller
     - top
     - ``rmc_migration``, ``rmc_load_monitor``
     - Load per channel, the migration sequence, two staging buffers of 256x128
   * - Free list
     - top
     - ``rmc_free_list``
     - Four frame queues as linked lists in one 64-entry list, held in a 64x28 SRAM
   * - Registers
     - top
     - ``rmc_csr``
     - AXI4-Lite slave, core and reference register banks behind handshakes
   * - Clocks and resets
     - top
     - ``rmc_clock_reset``
     - Clock muxes to ``scan_clk``, reset synchronizers, core reset held until lock
   * - Pass-through
     - top
     - ``rmc_passthrough``
     - Two register stages for the fabric's 288-bit bus

Hit pipeline
------------

The hit latency is counted from the host handshake (cycle 0) to the first cycle in which the header
is valid on its ``ddrN_req`` port.

.. list-table::
   :header-rows: 1

   * - Cycle ends with
     - Register
     - Place
   * - 0
     - Ingress register, with the bank already chosen
     - band, south pins
   * - 1
     - Bank input register
     - bank, south edge
   * - 2
     - SRAM address into the four ways (queue bypassed when empty)
     - bank
   * - 3
     - Way data and syndromes
     - bank
   * - 4
     - Corrected entry, hit and way
     - bank
   * - 5
     - Rewritten header in the bank output register
     - bank, south edge
   * - 6
     - Crossbar FIFO of the bank
     - band, under the bank's column
   * - 7
     - DDR port register, after arbitration
     - band, under the channel's column

The header is on the north pins in cycle 8, one cycle inside the limit of nine. Every header
spends a cycle in its bank's crossbar FIFO, so that the port arbiters start from registers. The
first placement of the top, with a bypass of the empty FIFO, missed the period by 500 ps on the
path from the bank's output register through arbitration to the FIFO's write enables. The spare
cycle is held for a wire stage across the band or the bank row if placement shows one is needed.
Every bank port is registered inside the bank, and no path crosses a bank from an input to an
output.

A FIFO can send a header in every cycle, so the grant of a port and the pop of a FIFO are decided
in one cycle, and the loop from a FIFO's head through a port's arbiter and back crosses the band
twice. Each FIFO therefore keeps the port request of its oldest entry in a four-bit register, one
bit for each port and all 0 when the FIFO is empty. The register is loaded when a header reaches
the head, which is a push into an empty FIFO or a pop with an entry behind it. A port's request
from a bank is then one flop under the bank's column, and its grant is the round-robin pick of
those flops, enabled by the port's own credit count and turn state. The pop is applied last to the
request register, the count and the read pointer. The header itself is still read through the
read pointer, in parallel with arbitration, and it ends at the port register without returning to
the FIFO. Before this change the requests were read through the read pointer, and the loop held
958 ps of logic in the routed layout of run top-signoff-1.

Bank queue size
~~~~~~~~~~~~~~~

``host_*_ready`` is registered, so the ingress decides one cycle ahead whether both headers of the
next cycle fit, without knowing their banks. Its per-bank counts take a header from the ingress
register, a cycle after the handshake, so that the hash of an arriving header feeds nothing but
that register. The two headers of the current cycle and the two of the next are then uncounted,
and each bank keeps four entries in reserve. A bank frees an entry when its header enters the
bank output register at the end of cycle 5, and the credit returns through the bank's credit
register and the ingress credit register, so an entry taken in cycle 0 can be taken again in cycle
8. A bank that drains one header a cycle therefore holds eight entries plus the reserve, twelve of
its fourteen, and the remaining two absorb bursts to one bank. The workload run measures 2.000 requests a cycle with
uniformly random blocks.

Cache entries
~~~~~~~~~~~~~

A way entry is 64 bits: 57 data bits {5'b0, frame[27:0], channel[1:0], remapped, tag[19:0], valid}
and a (64,57) SEC-DED code. Code-word bit 0 is the overall parity, bits 1, 2, 4, 8, 16 and 32 are
the Hamming check bits, and the data bits fill the other positions in increasing order. The set
index is B[7:0] and the tag B[27:8]. A single-bit error is corrected in the lookup and counted. A
double-bit error makes the way count as invalid, so the block misses and its entry is fetched
again. The all-zero word is a correct code word for an invalid entry, which is what the reset
clear writes.

Replacement is tree pseudo-LRU, three bits a set in flops. A fill or update that writes a set
replays any lookup of that set that read the ways before the write.

Misses
~~~~~~

A miss takes one of eight entries, which holds the block and up to four waiting headers. A header
to a block whose entry still waits for its table entry joins it. When no entry or place is free,
the lookup replays the header. The bank sends the block to the top's table unit, which forms the
table-line read (interface document, Address mapping) and later returns the block's 8-byte entry
as a fill.

An entry drains once its table entry has returned or a watch has taken its block, and from then on
it takes no more headers. A later header to the block waits in the bank queue, replayed by the
lookup with the headers behind it, until the entry has sent its last header and written its
install, and then looks up the cache. The bank drains its entries round-robin, one header a pick.
Each pick goes to the next draining entry after the last one picked that still has a header
waiting, and takes that entry's oldest header. The installs of returned entries into the
pseudo-LRU way are picked round-robin in the same way.

Once its table entry has returned, an entry's last header is picked within 32 picks of the drain
(eight entries of at most four headers). Each picked header then needs one of the bank's four out
credits, so at most 36 headers of the bank pass through its crossbar FIFO up to and including it.
A host header at the head of that FIFO leaves within 16 headers sent on its port (DDR port
arbitration). A host header whose table entry has returned therefore leaves its DDR port within
36 x 16 = 576 headers sent on the ports of those 36 headers, which is 576 headers on its own port
when they all go there. The bound holds while no watch slot of the bank is releasing, since a
release puts its held headers, up to the hold buffer's 32, ahead of the drain.

Sketch and hot list
~~~~~~~~~~~~~~~~~~~

The bank queue marks each arriving header for counting, and when both inputs bring a header in one
cycle it marks only one of them, alternating between the inputs. The sketch counts a marked header
when it issues into the lookup, so the estimate is ready in the same stage as the lookup result.
Replays are not counted. Only the counted header of a block reports its hit to the hot list. The
read-modify-write forwards a word still in flight, so headers to one counter in consecutive cycles
count exactly. Counters saturate at 255. Every ``EPOCH`` cycles a sweep halves every counter and
every hot-list count, and counting pauses for the 128 cycles of the sweep.

A lookup hit whose estimate reaches ``HOT_THRESHOLD`` enters the hot list, replacing the coldest
entry if its count is larger, and refreshes the count and location of an entry already there. The
bank offers the controller its hottest entry on the channel that the controller names, leaving
out any block that a watch slot holds.

Migration
---------

Load
~~~~

For each channel the controller keeps an average of the credits in use on its DDR port, in
sixteenths of a credit (``LOAD``). The credits in use by the controller's own copy reads, copy
writes and table writes are left out, and table-line reads and bank headers count. A credit return
names no request, so each port takes a returned credit as freeing its oldest request in use. With
no host traffic a migration's copy therefore starts no further migration.

Each cycle the average L becomes L + floor((16 n - L) / 8), where n is the count of those credits
in use in the cycle before. With n held, the average falls to exactly 16 n from above, and from
below it stops at most 7 short of 16 n. An idle port therefore reads 0, and a port that keeps all
eight credits in use settles between 121 and 128 (at 121 when it starts from 0).

A channel is loaded when the average reaches the high threshold and stays loaded until it falls to
the low one. When several channels are loaded, the one with the highest average is the source,
then the lowest channel number. A target must be below the low threshold, must not be loaded and
must have a free frame. The lowest average wins, then the lowest channel number. Under uniform full
load every channel is above the low threshold, so no migration starts.

Sequence
~~~~~~~~

A migration of block B, homed in bank k, from channel s to channel t, runs in these steps. The
controller runs at most two at a time, one for each staging buffer, and the buffer number is the
bank's watch slot.

#. The controller names s to every bank, takes the hottest of the four offers (the lowest bank
   among equal offers), and pops a frame F from t's free queue.
#. It arms the watch slot in bank k. The bank refuses if B has left its hot list or the other slot
   holds B. Otherwise it acknowledges once every header to B that passed its lookup before the arm
   has been granted at its DDR port, and gives B's current channel, frame and remapped flag. On a
   refusal F goes back to the free queue.
#. The controller reads the 64 lines of B into the staging buffer, then writes them to F on
   channel t, 256 beats each way. During the watch, reads of B go to the old frame. The first write
   to B starts the hold, and every later request to B waits in the hold buffer.
#. If the hold buffer fills before the commit, the bank cancels the migration: the held headers
   leave in order for the old frame, and F goes back to the free queue.
#. After the last copy beat is accepted the controller asks the bank to commit. The bank either
   acknowledges, after which the migration cannot be cancelled and a full hold buffer stalls the
   bank queue instead, or has already cancelled.
#. The controller sends the table write with copy priority. Once it is granted at its DDR port, the
   controller sends the update. The bank writes the new entry into its cache and hot list, marks a
   miss in flight for B as stale, replays any lookup that read the set before the write, and
   releases the held headers in order against the new entry. The old frame returns to its
   channel's free queue if the block had been remapped.

Each bank's offer reaches the controller through two registers, the first at the bank's pins and
the second beside the pick, so that the wire across the core and the pick fall in different
cycles. After the named channel changes or a slot starts or ends, the controller waits eight cycles
before it starts again, which covers the offers' way from the bank. An offer may still name a block
that has left the hot list since; the bank then refuses the arm (step 2).

A fill for a watched block installs nothing, and its waiting headers are handled as new lookups
under the watch. A fill that arrives after the update for a stale miss is dropped, and its headers
replay against the new entry.

While a watch slot releases its held headers, after a cancel or after the update, a new header to
its block does not join the hold buffer. It waits in the bank queue, replayed by the lookup, until
the release has ended, and then looks up the cache. No state of a block thus waits for a pause in
that block's traffic. A block cancelled for a full hold buffer reports its hits to the hot list
again once its release has ended, and the controller can pick it again.

Free list
~~~~~~~~~

The free list holds the frames that firmware pushes for each channel. The four channel queues are
linked lists in one list of 64 entries. A migration pops its target frame in step 1, before it can
hand a frame back, and firmware pushes leave one place for each migration in progress (interface
document, Registers). A frame that a migration hands back therefore always finds room, and no
migration waits for room in a queue.

Table reads and copies
~~~~~~~~~~~~~~~~~~~~~~

A copy read phase takes the return port at one beat a cycle, so new table-line reads wait while it
runs. Before the next read phase starts, the table unit sends every table-line read that was
waiting when the controller asked to start, and the phase starts once their data has returned.
Copy read phases can therefore not follow each other without a gap while misses wait, and a miss
waits at most one read phase plus its own table read. A read phase takes at least 256 cycles, and
longer when its source channel frees a credit less often than every fourth cycle. Since the source
is a loaded channel, this is the usual case.

DDR port arbitration
~~~~~~~~~~~~~~~~~~~~

The controller sends its headers to the crossbar through two registers. Table writes and copy
writes share one, table writes first, and copy reads have the other. A read that waits for a
credit on the loaded channel therefore holds up no write to a quiet channel, and the writes of one
staging buffer never keep the other buffer's reads off their port.

Each DDR port sends one header for each credit. It serves the write register first, then the read
register, then the table unit's table-line reads, and then the bank FIFOs round-robin. While a
host header waits at the head of a bank FIFO, every fourth header that the port sends is a host
header. A copy thus keeps at least three credits in four on its source channel, and a host header
at the head of its bank FIFO leaves within 16 headers sent on its port, because round-robin puts at
most three other banks ahead of it. Between the first and the last read of a copy read phase, the
source port sends at most 21 host headers, and one more for every three other internal headers,
or part of three, that it sends in that time. This follows from the turns while the phase's reads
wait. Of the N headers that the port sends from the first read to the last, both ends are reads
and any two host headers have at least three others between them, so at most (N + 1) / 4 of them,
rounded down, are host headers. With N = 64 + O + H for O other internal headers and H host
headers, 3H is at most 65 + O, which gives H at most 21 + O / 3 rounded up (22 host headers with
one other internal header, 32 with 31).

Decisions from the review cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - A block already being migrated is picked again
     - The hot list never offers a block that a watch slot holds, and the bank refuses to arm a
       second slot for it
   * - A cancel crosses the commit
     - Commit request and acknowledgement before the table write; no cancel after the
       acknowledgement
   * - A core reset alone restarts traffic without a table base
     - ``CTRL`` returns to 0 at every core reset and ``host_*_ready`` waits for ``CTRL.enable``.
       ``ddrN_rst_n`` carries the core reset to the controllers so that their credits restart with
       ours and returns for earlier requests are dropped
   * - Back-to-back copies starve table reads
     - Table-read turns between copy read phases
   * - A block hot with writes always cancels
     - Not built: the hold buffer still fills for a block with more than about one write every
       16 cycles over a copy. This stands as a known limit in the review table

Bank ports
----------

``remap_bank`` takes one parameter, ``HOT_ENTRIES``, from 8 to 32. The top builds its banks at 8,
so a bank at any other value can only be verified at its own ports, which the table below gives.
Every port is synchronous to ``clk`` and meets a register inside the bank. A pulse is one cycle at
1 and carries the fields listed with it in that cycle. The bank's constraints budget every input
at 550 ps and every output at 600 ps, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Direction
     - Width
     - Use and handshake
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. The bank registers it once and resets synchronously from that copy
   * - ``test_mode``
     - in
     - 1
     - Not used inside the bank
   * - ``scan_en``
     - in
     - 1
     - Shift enable of the stitched chains and test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chain ends, joined by the scan stage. The RTL drives ``scan_out`` to 0
   * - ``req_rd_valid``, ``req_rd_hdr``, ``req_wr_valid``, ``req_wr_hdr``
     - in
     - 1, 80, 1, 80
     - A header is a pulse of its valid. The sender holds 14 credits after reset, spends one for
       each header and sends nothing before ``bank_ready`` is 1. A read and a write sent in one
       cycle are queued read first
   * - ``req_credit``
     - out
     - 1
     - One pulse for each queue entry freed, which returns one credit. When two entries free in
       one cycle, the second pulse follows in a later cycle
   * - ``out_valid``, ``out_hdr``, ``out_chan``
     - out
     - 1, 80, 2
     - A pulse carries a rewritten header for DDR port ``out_chan``. The bank holds four out
       credits after reset and spends one for each header. The receiver takes every header
   * - ``out_credit``
     - in
     - 1
     - One pulse returns one out credit, sent when the header leaves the receiver's FIFO
   * - ``miss_valid``, ``miss_id``, ``miss_block``
     - out
     - 1, 3, 28
     - A pulse asks for the table entry of ``miss_block`` for miss entry ``miss_id``. An id is sent
       again only after its fill
   * - ``fill_valid``, ``fill_id``, ``fill_entry``
     - in
     - 1, 3, 64
     - A pulse answers one miss with its table entry (interface document, Address mapping). Fills
       may come in any order, and the bank ignores a fill for an id without a miss outstanding
   * - ``cfg_hot_threshold``, ``cfg_epoch_cycles``
     - in
     - 8, 24
     - Levels from ``HOT_THRESHOLD`` and ``EPOCH``
   * - ``ecc_inject_arm``, ``ecc_inject_bits``
     - in
     - 1, 16
     - A pulse arms one injection into the next install from a fill, with bits 15 to 0 of
       ``ECC_INJECT`` taken in the same cycle
   * - ``ecc_corrected``, ``ecc_detected``
     - out
     - 1 each
     - One pulse for each lookup that ``ECC_CORRECTED`` or ``ECC_DETECTED`` counts
   * - ``bank_ready``
     - out
     - 1
     - 0 from reset until the ways and sketch rows are clear, then 1 until the next reset
   * - ``offer_chan_valid``, ``offer_chan``
     - in
     - 1, 2
     - Held by the top to name the loaded channel
   * - ``offer_valid``, ``offer_block``, ``offer_count``, ``offer_frame``, ``offer_remapped``
     - out
     - 1, 28, 8, 28, 1
     - The hottest hot-list entry on the named channel that no watch slot holds, with its count and
       location, from the fifth cycle after the channel is named (the sixth when ``HOT_ENTRIES`` is
       above 16) and while it is held. ``offer_valid`` is 0 when no entry qualifies, and an offer
       never names a block on another channel or one that a slot holds
   * - ``watch_arm``, ``watch_slot``, ``watch_block``
     - in
     - 1, 1, 28
     - A pulse arms watch slot ``watch_slot`` for ``watch_block``. The top arms only a slot whose
       ``slot_idle`` bit is 1
   * - ``watch_refuse``, ``watch_ack``, ``watch_resp_slot``, ``watch_chan``, ``watch_frame``,
       ``watch_remapped``
     - out
     - 1, 1, 1, 2, 28, 1
     - An arm is answered by ``watch_refuse``, or later by ``watch_ack`` unless the slot cancels
       first, with ``watch_resp_slot`` naming the slot. At most one of the two comes in a cycle.
       ``watch_ack`` carries the block's current location (Sequence, step 2)
   * - ``watch_cancel``, ``watch_cancel_slot``
     - out
     - 1, 1
     - A pulse reports that the bank has cancelled the migration of an armed slot that had not
       committed (Sequence, step 4). It can come before or after the slot's ``watch_ack``
   * - ``commit_req``, ``commit_slot``, ``commit_chan``, ``commit_frame``
     - in
     - 1, 1, 2, 28
     - A pulse asks an acknowledged slot to commit to the new channel and frame
   * - ``commit_ack``, ``commit_ack_slot``
     - out
     - 1, 1
     - A pulse answers the commit request, unless the slot has cancelled first, in which case
       nothing answers it. After the acknowledgement the slot cannot cancel
   * - ``update_valid``, ``update_slot``
     - in
     - 1, 1
     - A pulse, sent only after ``commit_ack`` for the slot, makes the bank write the new entry and
       release the held headers (Sequence, step 6)
   * - ``slot_idle``
     - out
     - 2
     - Bit s is 1 while watch slot s is idle. It falls two cycles after an arm and rises again
       after a refusal, or after a cancel or an update once the slot's release has ended

Clocks
------

The PLL multiplies ``ref_clk`` by ``PLL_DIV`` (10 at reset). ``core_clk`` is created on the PLL's
``clk_out`` pin and passes a clock mux just outside the PLL keep-out, which selects ``scan_clk``
when ``test_mode`` is 1. ``axi_aclk`` and ``ref_clk`` pass muxes of their own. ``core_clk_out``
leaves on the south edge as a forwarded copy of the core clock, with a generated clock at its pin.

The host link, DDR, migration and fabric ports are budgeted against that generated clock, so their
data count from the ``core_clk_out`` pin, and the slack that sign-off reports on them includes the
offset between ``core_clk_out`` and the port registers. The tree stage still feeds
``core_clk_out`` to leave at the port registers' mean arrival (Core clock tree). The AXI ports are
budgeted against ``axi_aclk`` at its pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup and hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - ``u_pll/clk_out``
     - 30 ps (20 ps jitter included), 10 ps
   * - ``axi_clk``
     - 2.0 ns
     - ``axi_aclk``
     - 30 ps, 10 ps
   * - ``ref_clk``
     - 10 ns
     - ``ref_clk``
     - 30 ps, 10 ps
   * - ``scan_clk``
     - 10 ns
     - ``scan_clk`` (``shift`` mode)
     - 30 ps, 10 ps

``ref_clk`` meets a buffer at its pin, which drives the PLL's reference input and the reference
clock mux. In shift the scan clock reaches all three trees through their muxes. On its way into the
AXI and reference muxes it passes a line of BUFx2, about 27 ps each at SS, so functional
``axi_aclk`` and ``ref_clk`` pass no line. Without the lines the scan clock reached the PLL's
divider and enable registers 545 ps ahead of the port registers' mean on the core trunk
(top-signoff-4), and the AXI registers about 645 ps ahead on the global routes of top-groute-17,
against the 500 ps that the clocks check allows. The tree stage lays the lines, and the global
routing stage sizes each again on the global routes, so that the AXI and reference registers take
the scan clock as late as the core registers (about 765 ps on the global routes of top-groute-17).
The domains meet only through synchronizers and handshakes bounded without clock latency.

Crossings use two-flop synchronizers or a request and acknowledge handshake with held data, each
bounded by a 1.0 ns maximum delay without clock latency and with no hold check. The PLL's divider
and enable are registered in the reference domain with a synchronous reset only, so that the PLL's
150 ps setup and 50 ps hold are timed on every path into it. The PLL's views give ``lock`` an arc
from the rising edge of ``ref_clk`` (200 ps), since its lock detector counts reference cycles. The
architecture plan (PLL views) gives ``lock`` no arc, but then no path reaches the first stage of its synchronizer,
which stays unconstrained. With the arc, the reference crossings bound ``lock`` to the
synchronizers and to the core reset like any other reference signal.

Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation on cells and nets, and hold
also at FF. Paths through the SRAMs and the PLL, whose views carry one set of figures, take a
further 10% derate, and figures that rest on the SRAM views are estimates.

Core clock tree
~~~~~~~~~~~~~~~

The core clock tree has two parts. A trunk, placed and locked by the tree stage's own script, carries
the clock from the clock mux beside the PLL keep-out to eight taps along the band, and the tree
builder builds a local tree below each tap and below each clock gate. The trunk is a line of BUFx12
buffers at most 100 um apart from the mux to the middle of the band, at the mean height of the clock
sinks or, where that row comes within 6 um of a macro in the band, 6 um north of it (94 um, clear of
the staging SRAMs, whose obstructions take M1 to M4), and then a binary split in three levels. Every branch of a level has the same length
and the same buffers, so that the ends of the eight branches, one in the middle of each 58 um column
of the band, see the clock within a few picoseconds of one another.

Each column has a register tap at the end of its branch, which clocks its registers and lockup
latches, and, where the column holds clock gates, a gate tap at the start of the branch, one stage
earlier, since the gated registers sit behind a gate and a second tree. The tree stage then pads
each tap with buffers until the registers below it arrive with the latest tap's. Each bank's clock
pin is fed from the trunk point that, through a way of buffers and some padding, reaches the pin at
the top registers' mean arrival less the bank's insertion delay, so that registers on both sides of
a bank port see the same arrival. The insertion delay is taken midway between the shortest and the
longest clock path of the bank's slow view (195.3 and 252.0 ps, so 223.7 ps). ``core_clk_out`` is fed
in the same way and leaves at the port registers' mean arrival, through buffers alone, so that the
timer keeps its path from ``core_clk``. The SRAM clock pins hang on the nearest leaf buffer of the
register tree. Where a leaf of any tree clocks registers in groups further apart than the tree
builder's clustering diameter of 30 um, each group away from the leaf buffer gets a buffer of its
own at its centre, on the leaf buffer's input net, so that it keeps the leaf's depth. One AXI leaf
had reached CSR registers 115 um away with 84 ps of clock slew at TT (top-signoff-4, at most 60).

The tree stage measures all of this with placement parasitics, which model every clock wire on M5.
On the global routes the clock nets take longer paths and more vias, and the taps' registers spread
over about 100 ps (top-groute-13). The global routing stage therefore pads the taps and the ways
again, measured on the global routes, before its repair, with the same aims: each tap at the latest
tap's mean, each bank at the registers' mean less its insertion delay, and ``core_clk_out`` at the
port registers' mean. It then locks every cell that drives a clock net, so that the repair rounds'
legalizer, which moves unlocked cells to make room, leaves the tree as balanced. On the global
routes of top-groute-13 the registers' mean is 641 ps before this padding and 681 ps after it,
against 561 ps at the clock stage, the registers lie between 659 and 709 ps, and the taps' means
within 23.4 ps, since a padding buffer there takes about 25 ps. The budget below was derived from
the clock stage's figures; with the longer insertion delay, the variation term grows to about 5% of
320 ps on each side of a path between columns, and the budget is not yet derived again for it.

The insertion delay at SS adds up as follows. Figures are from the clock stage with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Arrival at its end (ps)
   * - Clock mux and line to the band's middle (260 um)
     - mux and 3 buffers
     - 191
   * - Split to the register taps (116, 58 and 29 um)
     - 4 buffers
     - 353 to 370
   * - Tap buffer, padding and local tree
     - 3 to 8 buffers
     - 504 to 580, mean 561

The clocks are propagated in every timing run, so the skew of each path is timed with it and none
of the tree is carried by the setup uncertainty. Of the 30 ps, the PLL's period jitter takes 20 ps,
and 10 ps cover the difference between the tree stage's estimate of the trunk's wires and their
extraction. The tree's skew is taken from the period instead, and the sign-off limit on it is that
every port register stays within 50 ps (5% of the period) of the mean, to which ``core_clk_out`` is
balanced. The budget below shares the 50 ps out and gives what a path between registers
under different taps loses.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (ps)
     - Reason
   * - Taps against one another
     - 10 either way
     - Padding buffers are about 17 ps, so the taps' means are padded to within half a buffer
   * - Registers under one tap
     - 30 either way
     - Local trees of up to 1,048 registers and two levels of gates
   * - Routing of the trunk and the local trees
     - 10
     - Left for the extraction of the routed tree
   * - Bank registers against the top's mean
     - 20 either way
     - Timed on each bank port path; not part of the port-register limit
   * - On-chip variation on two branches that meet at the middle of the band
     - about 40 on a setup path
     - 5% of about 200 ps of branch and local tree on each side, late at launch and early at capture

The taps, the local trees and the routing take the 50 ps of the port-register limit. A path between
registers under different taps also loses the variation term, about 4% of the period, which the
stage timing of about 500 ps in the worst stage leaves room for.

Clock gates
~~~~~~~~~~~

Register groups that are written one entry at a time sit behind clock gates (ICG cells in the
``clock_gate`` wrapper), one gate for each entry, opened only in the cycle of its write. The
test enable of every gate is ``scan_en``, so that every gated register shifts, and capture
uses the functional enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated entries
     - Gates
     - Bits each
   * - Bank hold buffer
     - Held headers
     - 32
     - 52
   * - Bank queue
     - Slot headers and the ring of arrivals
     - 14 and 16
     - 53 and 32
   * - Crossbar
     - FIFO entries
     - 16
     - 84
   * - Table unit
     - Miss slot blocks
     - 32
     - 28

Resets
------

Each of ``rst_n``, ``axi_aresetn`` and ``ref_rst_n`` passes a reset synchronizer in its own domain,
with asynchronous assertion and synchronous release. Every other register takes the synchronized
reset synchronously or has no reset, so that every register except the synchronizers' can be a
scan flop. The ready outputs are gated by the asynchronously asserted reset, since the core clock
may not run before lock. The effect of each reset alone and its minimum length are given in the
interface document. After every core reset each bank writes all 256 sets of its four ways and both
sketch rows to zero before it reports ready.

The core reset reaches the pins through reset synchronizers of its own, which the core reset
clears. Each ``ddrN_rst_n`` is the output flop of one of them, with no gate after it, and a fifth
drives the gate of both ``host_*_ready``. They release two ``core_clk`` edges after the core
reset. They are built by ``rmc_port_reset``, a synchronizer with no test-mode bypass, so that no
mux stands before the pins. In test mode they still clear with ``rst_n``, because the core reset
is bypassed. Their flops are marked to be kept, since synthesis would otherwise merge synchronizers
that share one input.

Floorplan
---------

The four banks sit in a row above a band that holds the top's logic, the staging SRAMs, the free
list and the PLL. Host ports are on the south edge under banks 1 and 2. The DDR ports are on the
north edge over their banks, the migration ports over the middle channel and the fabric input over
bank 3, so top signals cross the bank row on M7. The PLL is at the south-west corner with an 8 um
placement keep-out, a routing blockage on every layer over it and a hole in the core grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - Bank
     - 110.16 x 165.24 um core (from 54% utilization of the placed cells)
     - Ways in two stacks of two against the west and east edges, pins facing the centre; sketch
       register files along the north edge; all signal pins on the south edge
   * - Channels
     - 10 um
     - Top routing and repeaters
   * - Band
     - die width x 110 um
     - The 84 um staging SRAMs, which block M2 to M4, and 18 um above them for the traffic along
       the band. At 92 um global routing overflowed horizontally over the SRAMs and between them.
   * - Die
     - 499.28 x 292.40 um
     - 10 um side margins, 5 um at the north edge

Each port meets the logic through a buffer at its pin. The DDR and migration ports have their
registers in the band, so each of their wires crosses the bank row on M7 between two strong
buffers, one in the rows north of the banks under its pin and one in the band at its register or
loads. The wire between them is kept out of repair, and global routing takes all of M3 and M5 and
most of M2, M4 and M6 out of the channels and the side margins north of the band, up to 2 um into
the banks beside them, whose obstructions stop short of their edges. The channels between banks
then carry only the clock and supply that the floorplan gives them, and the north wires cross the
row on M7 even where their pins stand over a channel. With a tenth of M3 and M5 left there, 182 of
the 922 north wires ran down a channel or a bank's edge on M3 or M5 with up to 558 ps of slew
(top-route-4).

Each pass-through flop stands under its own pin, placed by script after scan stitching and locked:
the first stage in the channel under bank 3, below the ``fab_in`` pins over the bank's east half, and the
second in the bottom rows at the ``fab_out`` pins. The ``fab_in`` wires cross bank 3 straight down
on M7 between a pin buffer and a band buffer, as the other north ports do, and the full cycle
between the stages runs down the band. Over a bank no horizontal layer is free below M8, which
carries power, so a north port's wire must leave its pin southwards.

M7 must therefore keep its tracks over the banks in global routing as well. The global router halves
a layer's capacity wherever a macro obstructs the layer below, if the layer's default via covers
more than 0.8 of its track pitch, so that fat vias find room. V7 covers 54 nm of M7's 64 nm
tracks, so M7 counted 4 of its 9 tracks a gcell over the banks, 3 after the 25% reserve, and the
north wires, whose pins stand up to seven a micron over a bank, went round the banks on M2 to M5
(250 of 435 inputs in top-groute-13). V7 is a plain via and the detailed router has no such rule,
so the global routing stage counts M7 on tracks 70 nm apart while it routes and puts the 64 nm
tracks back before anything else reads them. M7 then counts 8 tracks a gcell over the banks and
elsewhere.

The bank outline follows from 54% utilization, counted as standard cells and taps plus macros over
the core area. The four ways take 4 x 702 um2 and the two register files 2 x 281 um2, 3,371 um2 in
all. The plan's 24,000 cells of about 0.13 um2 would need (3,120 + 3,371) / 0.54 = 12,020 um2, or
90 x 134 um at the planned 1:1.5 aspect.

The first synthesis gave far more. ``HOT_ENTRIES`` sets the size of the hot list, and it is set to
8, the smallest accepted value, which comes nearest the planned 24,000 cells.

.. list-table::
   :header-rows: 1

   * - ``HOT_ENTRIES``
     - Hot list alone (cells)
     - Bank after synthesis (cells)
   * - 8
     - 6,156
     - 44,885
   * - 16
     - 12,086
     - 51,504
   * - 24
     - 17,468
     - not synthesized
   * - 32
     - 24,887
     - not synthesized

Most of the bank's 7,273 flops hold headers: 14 in the queue, 32 in the hold buffer and up to 32
waiting in the miss entries. The placement at 8 entries measured 9,251 um2 of cells, taps, repair
buffers and macros, and the scan flops add 530 um2, so the core is (9,251 + 530) / 0.54 = 18,113
um2, or 110.16 x 165.24 um. The die grows with the banks to about 525 x 284 um.

Power
-----

VDD and VSS at 0.7 V come from bumps on a 40 um grid, VDDA at 0.7 V feeds the PLL alone from two
bumps north of its keep-out. The 3% static drop is shared as 2% at the top (14 mV) and 1% in each
bank. The bank's own drop is met inside its outline, and the top's grid is sized for the 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - Bank
     - M1 and M2 rails, M5 vertical and M6 horizontal straps, supply pins on M6
   * - Top
     - Rails and M5/M6 straps in the band and channels, M7 onto the banks' M6 pins, M8 and M9
       mesh to the bumps, a hole over the PLL, a separate VDDA column to the PLL's north pin

Load
~~~~

The workload draws 214 mW from VDD, or 306 mA, over the 146,000 um2 die, an average of 2.1 uA/um2.
The banks take 184 mW of it (263 mA over 75,200 um2, 3.5 uA/um2), so the grid is sized for the
banks. The band holds the SRAMs and the top's cells at about 0.8 uA/um2. VDD and VSS bumps
alternate, so each bump of a net serves 3,200 um2 and carries 11.2 mA over a bank.

Resistance
~~~~~~~~~~

Sheet and cut resistances are the platform's wire figures taken at each layer's minimum width. M8
and M9 have none in the platform. The sign-off takes 0.01 kohm/um for them, the same 0.40 ohm a
square as M7, and the grid is sized with that value (the extraction rules' 8.4e-3 and 8.9e-3
would give 0.34 and 0.36).

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Cut
     - Per cut (ohm)
   * - M5
     - 0.46
     - V5
     - 11.8
   * - M6
     - 0.38
     - V6
     - 8.2
   * - M7
     - 0.40
     - V7
     - 8.2
   * - M8, M9
     - 0.40
     - V8
     - 6.3

Straps of width w at a pitch p for each net act as a sheet of 0.40 p / w ohms a square. A sheet
loaded evenly and fed from points drops about I R / 2 pi times (ln(r / r0) - 1/2), where I is
the current of one bump, r = 31.9 um the radius of its 3,200 um2 and r0 the radius of its feed.
The first grid (1.6 um straps at 20 um, one feed point a pad) gives 5.0 ohms a square and 27 mV
by this estimate, and 54 mV in the full analysis, which adds the single strap at the feed and the
die margins beyond the last bump row and column. The analysis is therefore taken as about twice
the estimate.

Top grid
~~~~~~~~

M8 and M9 carry power only, so they take the widest strap that the deck allows (2 um) with the
1 um spacing that a wide strap needs. VDD and VSS alternate 3 um apart, a 6 um pitch for each
net, which gives 1.2 ohms a square. Every 16 um pad then covers two or three whole straps of its
own net, and each of them is fed through the pad's own via array, so r0 is about 3 um. The
estimate is I R / 2 pi x 1.86 = 4.0 mV, about 8 mV or 1.2% with the factor of two. The analysis
of the mesh alone gave 12.7 mV on VDD and 15.2 mV on VSS, more than that, because the part of the
drop that the mesh does not set (the SRAM and PLL connections and the bank pins) stayed as it was.
With the SRAM straps, the M7 pitch and the PLL's VSS bar described below, the estimate gives
11.4 mV on VDD (1.63%) and 10.8 mV on VSS (1.54%), both at bank nodes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Cuts to the layer below
   * - M5
     - 0.12
     - 5.4, and 1.152 over the SRAMs
     - V4 onto the SRAM pins
   * - M6
     - 0.288
     - 5.4
     - V5 at every M5 crossing
   * - M7
     - 0.544
     - 9.0
     - V6 at 0.078 um cut pitch, 28 cuts on each bank M6 pin
   * - M8
     - 2.0
     - 6.0
     - V7 at the layer's 0.046 um spacing, 182 cuts a crossing
   * - M9
     - 2.0
     - 6.0
     - V8 at 0.114 um cut pitch, 306 cuts a crossing

Each SRAM's M4 supply pins are 0.096 um tall and run the width of the macro. The band's M5 straps
at 5.4 um cross the 14.6 um free-list SRAM only two or three times for each net, so its 4.7 mA
passed through a few V4 and V5 cuts. The SRAMs therefore get a grid of their own: M5 straps of
0.12 um every 1.152 um for each net over the macro, on the M5 tracks, joined by V4 to every pin
they cross and by V5 to the core's M6 straps over the macro.

M7 is also the top's signal layer across the bank row, so its straps are kept sparse. Each
0.544 um strap with its spacing takes about 11 of the 0.064 um tracks. At 9.0 um for each net,
1,495 of the 1,755 tracks over each bank (85%) stay free, about 6,500 across the row, for the 934
north pins whose wires cross it. The 0.544 um strap is the widest in the deck's width
table for M7, so only the pitch can change. A bank's current leaves through about 400 V6 arrays
for each net, so the vias add well under a millivolt. M7 also spreads the bank's current between
the M8 straps, and going from 10.8 to 9.0 um lowered the worst bank node by 1.3 mV.

VDDA and the PLL's VSS
~~~~~~~~~~~~~~~~~~~~~~

The PLL's 4 mA must reach its pin with at most 14 mV, so the path may have no more than 3.5 ohms.
Note that the sign-off adds the PLL's 2.8 mW Liberty leakage to the 2.8 mW that its limits give,
and so draws 8 mA, for which the path must stay below 1.75 ohms. Each PLL supply pin is five M5
fingers of 0.984 um, 5.4 um in all, 0.5 um deep on the north edge. Over the VDDA fingers a column
8 um wide rises from three M6 bars through twelve M7 bars and eight M8 bars to three M9 straps of
2 um, each under both VDDA bumps, with a via array at every crossing. From the first bump down to
the PLL the M9 and M7 in parallel give about 0.5 ohm. The PLL's VSS fingers rise in the same way
through M6 and M7 bars to the two VSS M8 straps above them. The core's VSS M8 straps stop short of
the stack's western bars, and the first of them lies 4 um above the PLL, so the stack also has an
M8 bar of its own at its foot, joined to the VSS M9 strap over it, and each M8 strap is carried
across the whole stack. The column and the stack stay within
the keep-out band north of the PLL, and neither the core grid nor any of this wiring lies over
the PLL.

Scan
----

Each bank has four chains and the top four, 20 in all. Flops are swapped to SDFH cells and
stitched by location after placement, with lockup latches where a chain crosses clock-tree
branches. Each synchronizer's first stage stands on its chain just before its second stage, so
that it feeds that stage alone, through its data and its scan input, and never another flop, a
lockup latch or a scan output; the scan stage stops with an error if one does not. Every chain begins and ends on a flop of
the core clock, from which the scan ports are budgeted, and keeps the flops of each branch together.
Where a chain's core flops share one branch, that branch is split around the AXI and reference
flops. The scan stage stops with an error if a chain would start or end on another clock.

Verification
------------

The transaction-level reference model and the top-level testbench are written from this document
and the interface document. The migration protocol and the bank pipeline are model-checked in two
Murphi models (see the protocol models document). The testbench runs are listed in the test plan.

Two simulations check the netlists and the reset behaviour outside the testbench. The scan shift
simulation (``make scan-sim-remap_bank`` and ``make scan-sim-brodick_rmc``) traces every chain of
a stitched database from its scan input to its scan output, compares the order with the scan
script's chain file, and shifts walking and random patterns through the chain's cone in Icarus
Verilog with the kit's cell models. Because SDFH cells have only an inverting output, a chain of
odd length returns its pattern inverted. The reset simulation (``make xstate-sim``) elaborates
the RTL with Yosys, starts every register and memory unknown, applies the three resets at their
minimum lengths and requires that none of the top's control outputs is unknown once the core has
left reset, and after the first register write and host requests.

RTL freeze
----------

The RTL is frozen from the DDR port arbitration change (review case C6) on. A later RTL change
needs a reason from a report, a review case or a failing test, which its commit names, and it is
checked by the whole testbench, the mutants and coverage before it lands. Review case C5 stays
open in the frozen RTL, as the review table says.

.. list-table::
   :header-rows: 1

   * - Change after the freeze
     - Reason
   * - Crossbar FIFOs keep the head request in a register, and the port grant leaves out the term
       that any bank waits
     - The top's worst setup path in the routed layout of run top-signoff-1, 958 ps of logic from
       the read pointer of bank 1's FIFO through arbitration to the count of bank 2's FIFO
   * - Each ``ddrN_rst_n`` comes from a reset synchronizer of its own
     - Output setup at SS missed by 125.8 ps at ``ddr0_rst_n`` in run top-signoff-3, on the path
       from the core reset synchronizer through its tree and the gate after the port register
   * - The gate of ``host_*_ready`` takes a reset synchronizer of its own
     - Output setup at SS missed by 52.5 ps at ``host_wr_ready`` and 44.2 ps at
       ``host_rd_ready`` in run top-signoff-3, on the same path through the core reset's tree
