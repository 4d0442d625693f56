Brodick-RMC interface
=====================

Brodick-RMC sits between the host link layer and four DDR5 channel controllers of a CXL memory
expander. This document gives what you can see at its ports and registers: signals, header and
table formats, the register map, resets, and the outcome wherever requests meet on one address
or resource. Every port except the clocks and resets is synchronous to one clock, given in the
tables.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Frequency
     - Use
   * - ``ref_clk``
     - in
     - 100 MHz
     - PLL reference and the reference domain (PLL registers)
   * - ``axi_aclk``
     - in
     - 500 MHz
     - AXI4-Lite slave (SDC clock ``axi_clk``)
   * - ``scan_clk``
     - in
     - 100 MHz
     - Test clock for all three domains when ``test_mode`` is 1
   * - ``core_clk_out``
     - out
     - 1.0 GHz
     - Forwarded core clock (``core_clk``, from the PLL). It carries ``scan_clk`` in test mode

The core clock is 10 times ``ref_clk`` at the reset divider value. The host link, DDR, migration
and fabric ports are synchronous to ``core_clk`` and are timed against ``core_clk_out`` (see the
integration notes). ``axi_clk`` and ``ref_clk`` are asynchronous to ``core_clk`` and to each other.

Resets
------

Each reset is active low, is asserted asynchronously and released synchronously inside the block,
and can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - core
     - 20 ns
     - ``host_*_ready`` falls at once. All core state is lost: bank caches, sketches, hot lists,
       miss entries, any migration in flight (staging data dropped, frames not returned, counts
       not advanced), free-list queues, core registers (``CTRL`` returns to 0, ``TABLE_BASE``
       to 0) and DDR port credits. ``ddrN_rst_n`` follows. After release the banks clear their
       ways and sketches (256 cycles), and ``host_*_ready`` stays 0 until firmware sets
       ``CTRL.enable`` again. AXI accesses to core registers answer SLVERR during the reset.
   * - ``axi_aresetn``
     - AXI
     - 20 ns
     - The AXI port accepts nothing while asserted and drops a transfer in progress without a
       response. Core and PLL registers keep their values. A register write whose request had
       already crossed to the core or reference domain completes there.
   * - ``ref_rst_n``
     - reference
     - 50 ns
     - ``PLL_DIV`` and ``PLL_CTRL.en`` return to 10 and 1 at the next ``ref_clk`` edge. If they
       already held 10 and 1, the PLL keeps lock and the core runs on. Otherwise the PLL's setting
       changes and it drops lock, and the core is reset with every effect of a core reset
       (``CTRL`` to 0, free queues and migrations lost) until the PLL locks again. An AXI access
       to a PLL register during the reset answers SLVERR.

The core is also held in reset until the PLL reports lock. The minimum lengths cover two edges of
the slowest clock that each reset's synchronizer needs: 20 ns is ten ``axi_clk`` periods and twenty
``core_clk`` periods, and 50 ns is five ``ref_clk`` periods.

Host link ports
---------------

Both ports use valid and ready. A header moves in the cycle in which valid and ready are both 1.
``host_*_ready`` comes from a register and is 0 while the core is in reset, while the banks clear
their memories, and while ``CTRL.enable`` is 0. A source may withdraw or change a header that has
not moved.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``host_rd_valid``, ``host_wr_valid``
     - in
     - 1
     - A read or write request header is offered
   * - ``host_rd_ready``, ``host_wr_ready``
     - out
     - 1
     - The block accepts a header in this cycle
   * - ``host_rd_hdr``, ``host_wr_hdr``
     - in
     - 80
     - Request header

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 33:0
     - line address
     - Device address bits 39 to 6. Bits 33 to 6 are the 4 KB block number B
   * - 39:34
     - opcode
     - Bit 34 is 1 for a write. Bit 39 must be 0 on host headers
   * - 55:40
     - tag
     - Passed through
   * - 79:56
     - attributes
     - Passed through

The block rewrites only bits 33 to 6 of a host header, and only for a remapped block. Internal
requests have opcode bit 39 set (``6'b100000`` read, ``6'b100001`` write) and a tag of their own:

.. list-table::
   :header-rows: 1

   * - Internal request
     - Tag fields
   * - Table-line read
     - [15] 0, [14] 0, [7:5] entry index in the line, [4:3] bank, [2:0] miss entry
   * - Table write
     - [15] 0, [14] 1, [7:5] entry index in the line, [4:3] bank
   * - Copy read or write
     - [15] 1, [6] staging buffer, [5:0] line within the block

Other tag bits and the attributes (bits 79 to 56) of internal requests are 0.

DDR controller ports
--------------------

There are four request ports, ``ddr0_*`` to ``ddr3_*``, one for each channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``ddrN_req_valid``
     - out
     - 1
     - A header is sent in this cycle (driven from a register)
   * - ``ddrN_req_hdr``
     - out
     - 80
     - Header, in the format above
   * - ``ddrN_req_credit``
     - in
     - 1
     - One request slot freed. The block starts with 8 credits a port after every core reset
   * - ``ddrN_rst_n``
     - out
     - 1
     - Core reset, driven from a flop with no logic after it. It falls with the core reset, also
       while ``core_clk`` is stopped, and rises on the fourth ``core_clk`` edge after ``rst_n`` and
       the PLL lock are both 1. While it is 0 the controller must ignore ``ddrN_req_valid``, reset
       its port credits and drop returns for earlier requests

Migration ports
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``mig_ret_valid``
     - in
     - 1
     - A read-data beat for an internal read. There is no back-pressure
   * - ``mig_ret_tag``
     - in
     - 16
     - Tag of the internal read
   * - ``mig_ret_beat``
     - in
     - 2
     - Beat number, 0 to 3. Beat n carries bytes 16n to 16n + 15 of the line
   * - ``mig_ret_data``
     - in
     - 128
     - Data
   * - ``mig_wr_valid``, ``mig_wr_ready``
     - out, in
     - 1
     - Write-data beat handshake
   * - ``mig_wr_chan``
     - out
     - 2
     - Channel of the internal write
   * - ``mig_wr_tag``
     - out
     - 16
     - Tag of the internal write
   * - ``mig_wr_beat``
     - out
     - 2
     - Beat number
   * - ``mig_wr_strb``
     - out
     - 16
     - Byte strobes
   * - ``mig_wr_data``
     - out
     - 128
     - Data

The four beats of one read may arrive in any order and between the beats of other reads. Byte k of
a beat, on either port, is data bits 8k + 7 to 8k, and on ``mig_wr`` it is written when strobe bit
k is set.

Every internal write header is matched by exactly four ``mig_wr`` beats with its channel and tag,
sent in beat order. Beats may move before or after their header. Copy writes have all strobes set.
A table write sets only the eight strobes of its entry.

Pass-through
------------

``fab_in_valid`` and ``fab_in_data[287:0]`` appear on ``fab_out_valid`` and ``fab_out_data[287:0]``
exactly two ``core_clk`` cycles later. The data are not reset. ``fab_out_valid`` is 0 while the core
is in reset.

AXI4-Lite slave
---------------

The slave has 12 address bits, 32 data bits, byte strobes, and no protection signals. It accepts
one read and one write at a time. Responses are OKAY, SLVERR (a core register while the core is in
reset, a PLL register while the reference domain is in reset, or a refused ``FREE_PUSH``) and DECERR
(an address outside the map).

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bready``, ``axi_arvalid``, ``axi_araddr[11:0]``, ``axi_rready``
     - in
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_arready``, ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out

Registers
~~~~~~~~~

Core registers return to their reset values at every core reset. A write to ``CTRL``,
``TABLE_BASE``, ``HOT_THRESHOLD``, ``EPOCH``, ``LOAD_THRESHOLD``, ``PLL_DIV`` or ``PLL_CTRL``
changes only the bytes whose strobes are set. ``FREE_PUSH`` and ``ECC_INJECT`` ignore the strobes
and take the whole word.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D4301
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable host traffic, [1] enable migration
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] all banks cleared, [1] a migration in progress, [7:4] loaded channels
   * - 0x010
     - ``TABLE_BASE``
     - RW
     - 0
     - [27:0] block number of the first table line
   * - 0x014
     - ``HOT_THRESHOLD``
     - RW
     - 16
     - [7:0] sketch estimate at which a block enters the hot list
   * - 0x018
     - ``EPOCH``
     - RW
     - 0x010000
     - [23:0] core cycles between halvings of the sketch, 0 for never
   * - 0x01C
     - ``LOAD_THRESHOLD``
     - RW
     - 0x7040
     - [7:0] low, [15:8] high, in sixteenths of a credit in use
   * - 0x020
     - ``FREE_PUSH``
     - WO
     - 
     - [27:0] frame, [29:28] channel. Appends the frame to that channel's free queue
   * - 0x024
     - ``FREE_COUNT``
     - RO
     - 0
     - Frames in each channel's queue: [6:0], [14:8], [22:16], [30:24] for channels 0 to 3
   * - 0x028
     - ``MIG_COUNT``
     - RO
     - 0
     - Migrations completed
   * - 0x02C
     - ``CANCEL_COUNT``
     - RO
     - 0
     - Migrations cancelled
   * - 0x030
     - ``ECC_INJECT``
     - RW
     - 0
     - [5:0] bit 0, [6] enable bit 0, [13:8] bit 1, [14] enable bit 1, [17:16] bank, [31] arm (reads 0)
   * - 0x034
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Lookups that found a single-bit error in their set
   * - 0x038
     - ``ECC_DETECTED``
     - RO
     - 0
     - Lookups that found a double-bit error in their set
   * - 0x03C
     - ``LOAD``
     - RO
     - 0
     - Average credits in use on each channel's port, in sixteenths of a credit (specification,
       Load), 8 bits a channel, channel 0 in [7:0]
   * - 0x040
     - ``PLL_DIV``
     - RW
     - 10
     - [7:0] PLL feedback divider (reference domain)
   * - 0x044
     - ``PLL_CTRL``
     - RW
     - 1
     - [0] PLL enable (reference domain), [1] lock (read only)

Registers answer DECERR to an address that is not a multiple of 4, ignore writes to read-only
registers (OKAY), and read 0 at ``FREE_PUSH``. Counters are 32 bits and wrap.

Clearing ``CTRL`` bit 1 stops new migrations. A migration already in progress runs on and
completes, or is refused or cancelled, as it would with the bit set.

The four channel queues share one free list of 64 frames, so one channel's queue can hold any
number of them. ``FREE_PUSH`` answers SLVERR and has no effect when the frames in all four queues,
plus one frame for each migration in progress, reach 64, or when the frame's home channel is not the
channel named. The extra frame is the one that a migration may still hand back: the old frame of a
remapped block, or its popped frame after a refusal or cancel. At most two migrations run at a
time, so a push to the right channel is always accepted while the four counts of ``FREE_COUNT``
add up to 61 or less.

Writing ``ECC_INJECT`` with bit 31 set arms an injection: the next cache entry that the named bank
installs from a table fill has the enabled bits of its 64-bit code word inverted. Bit 31 is not
held and reads 0. A lookup adds one to ``ECC_CORRECTED`` when at least one way of its set holds a
single-bit error, and one to ``ECC_DETECTED`` when at least one way holds a double-bit error,
whatever block it looks up. A lookup that is replayed counts only at the pass that completes. The
error is not written back, so an entry counts again at every such lookup until it is replaced.

A write that changes ``PLL_DIV``, or one that clears ``PLL_CTRL.en``, makes the PLL drop lock, and a
loss of lock resets the core until the PLL locks again, with the effects of a core reset. A write
that leaves both fields as they were changes nothing at the PLL, which keeps lock, and the core is
not reset.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for all three domains and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every chain by one bit on each rising edge of ``scan_clk``, 0 captures
   * - ``scan_in``
     - in
     - 20
     - Chain inputs, four into each bank and four into the top
   * - ``scan_out``
     - out
     - 20
     - Chain outputs

Every chain inverts at each scan flop, so a chain of odd length returns its pattern inverted. In
functional use ``test_mode`` and ``scan_en`` must be tied to 0.

While it shifts, the tester must hold ``test_mode`` and ``scan_en`` at 1, and hold ``rst_n``,
``ref_rst_n``, ``axi_aresetn`` and every functional input steady. It reads only ``scan_out``.
With ``scan_en`` at 1 each scan flop loads its scan input, so no functional input reaches a chain,
and the functional outputs carry nothing that the tester needs. Shift timing therefore covers
``scan_in``, ``scan_en`` and ``scan_out`` against ``scan_clk`` with 2.0 ns budgets, and leaves the
functional ports untimed in that mode. The functional mode times them against the core clock.

Address mapping
---------------

The home channel of block B is h(B) = {^(B & 0x5B1C6AA), ^(B & 0x8E37A55)}, the parity of B under
two masks, bit 1 first. Bank k holds the blocks whose home is channel k.

The remap table lies in device DRAM from block ``TABLE_BASE``. It has one 8-byte entry a block,
eight to a 64-byte line. Block B's entry is entry B[2:0] of line ``TABLE_BASE * 64 + B[27:3]``,
which is read from and written to the home channel of that line's block. Firmware must clear the
table before the first ``CTRL.enable``.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 27:0
     - frame
   * - 29:28
     - channel
   * - 30
     - remapped
   * - 63:31
     - zero

Entry i of a line (i = B[2:0]) is bytes 8i to 8i + 7 of the line. It travels in beat i / 2,
rounded down, in data bits 64 (i mod 2) + 63 to 64 (i mod 2), so a table write sets strobe bits
8 (i mod 2) + 7 to 8 (i mod 2) of that beat and none of the other beats.

A block whose entry has remapped = 0 lives on channel h(B) at frame B. A remapped block lives on
the entry's channel at the entry's frame, and its headers carry the line address {frame, line[5:0]}.
A frame on channel t is a block number F with h(F) = t. Firmware fills the free queues only with
frames that no block uses.

Order and outcome where requests meet
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - Two headers to one block
     - They leave on the DDR ports in the order they were accepted. A read and a write accepted
       in the same cycle leave read first
   * - Headers to different blocks
     - The order is free. A hit can pass a miss
   * - A host write and a migration of its block
     - A write accepted before the bank acknowledges the watch reaches the old frame before the
       copy reads it. A later write waits in the hold buffer and goes to the new frame after the
       update, or to the old frame in order if the migration is cancelled. Reads during the copy
       go to the old frame
   * - A table write and a later table read of the same line
     - The write reaches the DDR port first
   * - Copy headers and host headers at one DDR port
     - Internal headers go first: table and copy writes, then copy reads, then table-line reads.
       While a host header waits, every fourth header that the port sends is a host header. Banks
       share the host turns round-robin
   * - Two ``FREE_PUSH`` writes
     - Applied in AXI order
   * - A ``FREE_PUSH`` and a migration returning a frame to the same queue
     - Both are applied, in either order, since the push is refused rather than taking the room
       that a returning frame needs
   * - A firmware write to a threshold during a migration
     - Takes effect for the next decision; the migration in progress goes on

Integration rule: each DDR controller must keep the order of requests to one address on its
request port, and must treat a read and a write to one address in that order.
