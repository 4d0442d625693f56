Bank placement 2: stage-5 decision split
========================================

The changes below went into the bank RTL after the first placement, with ``HOT_ENTRIES`` set to 8.
The run used the first outline (116.64 x 174.42 um) and the same flow and constraints.

- The slot headers and sketch estimates became plain registers with one-hot write enables. Yosys
  had folded the stage-5 header register into a memory read port, which put the 14-to-1 header
  multiplexer in front of ``out_hdr``.
- The issue ring keeps a copy of each block number, so the way and sketch addresses no longer pass
  the slot multiplexer (448 more flops).
- A miss entry drains its waiting headers through a register, so the dispatch decides from flops.
  Drained headers leave one cycle later.
- The miss and watch compares are made in stage 4 against the values each side will have in stage
  5.
- Large arrays (miss wait lists, hold-buffer data and links) are written every cycle into places
  nobody reads, which takes the late merge and append decisions off about 1,800 register enables.
- The pseudo-LRU write is registered and applied a cycle late, with reads seeing the pending
  write. Installs take one more cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Cells after synthesis
     - 51,504
     - 44,827
   * - Flops
     - 7,713
     - 7,273
   * - WNS / TNS at SS
     - -360.5 ps / -1,190 ns
     - -16.9 ps / -0.30 ns
   * - Placed area (cells, taps, macros)
     - not recorded
     - 9,251 um2 (45%)

Every remaining violation is one path inside the hot list::

    Startpoint: u_hot_list.coldest_index[2]_reg
    Endpoint: u_hot_list.entry_frame[158]_reg
      -16.90   slack (VIOLATED)

It runs through the insertion decision, which compares the new count with the coldest entry's
count read through an 8-to-1 multiplexer, and the victim decode into every entry's write enable.
The next run registers the coldest count beside its index. Comparing the hit count against every
entry in parallel instead was tried and gave -60 ps, so it was taken out.

The utilization of 45% shows the outline is now too large for the smaller bank; the next run sets
it again from this placement. The directed bank test passed after each change. Hold at placement
(-22.5 ps at input ports, ideal clocks) is left to the clock-tree stage.
