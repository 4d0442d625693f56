Integration notes
=================

Brodick-RMC is delivered as one hardened block, ``brodick_rmc``, which holds four copies of the
hardened partition ``remap_bank``, the top's own logic, three SRAMs and the clocking team's PLL
(``rmc_pll``). You place ``brodick_rmc`` in the expander as a macro. These notes give what you
need to connect, time and power it. The ports, registers and order rules are in the interface
document.

The design is not signed off at the top level (see Not signed off below). Timing, power and IR-drop
figures that rest on the SRAMs' typical-only views are estimates.

Ports
-----

Every signal pin is on the die edge. The die is 499.28 x 292.40 um. The pin plan
(``flow/pins_brodick_rmc.tcl``) gives each group a range along its edge, in um from the south-west
corner, taken from the bank columns and the PLL keep-out of the floorplan. The pin placer puts the
south and west pins within their ranges, and the tree stage then spreads each north group evenly
over its range on the M7 tracks that the supply straps leave free. ``make brodick_rmc-ports``
prints the pin positions of a finished layout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Range (um)
   * - Host link
     - ``host_rd_*``, ``host_wr_*``
     - 164
     - south
     - M7
     - 132.32 to 366.96
   * - Forwarded clock
     - ``core_clk_out``
     - 1
     - south
     - M7
     - 49.12 to 59.12
   * - Fabric output
     - ``fab_out_*``
     - 289
     - south
     - M7
     - 433.12 to 499.28
   * - DDR controller 0
     - ``ddr0_*``
     - 83
     - north
     - M7
     - 10.00 to 122.32
   * - DDR controller 1
     - ``ddr1_*``
     - 83
     - north
     - M7
     - 132.32 to 224.64
   * - Migration
     - ``mig_ret_*``, ``mig_wr_*``
     - 313
     - north
     - M7
     - 224.64 to 274.64
   * - DDR controller 2
     - ``ddr2_*``
     - 83
     - north
     - M7
     - 274.64 to 366.96
   * - DDR controller 3
     - ``ddr3_*``
     - 83
     - north
     - M7
     - 376.96 to 433.12
   * - Fabric input
     - ``fab_in_*``
     - 289
     - north
     - M7
     - 433.12 to 489.28
   * - PLL reference, resets, AXI4-Lite, scan and test
     - ``ref_clk``, ``ref_rst_n``, ``rst_n``, ``axi_*``, ``scan_*``, ``test_mode``
     - 154
     - west
     - M6
     - 41.08 to 287.40
   * - Supplies
     - ``VDD``, ``VSS``, ``VDDA``
     - 3
     - over the die
     - M9
     - see Power

The fabric pass-through enters on the north edge and leaves on the south edge directly below, two
``core_clk`` cycles later. Inputs are timed with the drive of a BUFx4 cell of the kit and outputs
with a load of 4 fF. Every port meets the logic through a buffer at its pin.

Clocks and port timing
----------------------

The host link, DDR, migration and fabric neighbours run on the core clock that leaves the block
on ``core_clk_out``. Their budgets below count from the rising edge of ``core_clk_out`` at its pin,
and the AXI budgets from the rising edge of ``axi_aclk`` at its pin, each with 0 as the minimum
delay. The block feeds ``core_clk_out`` from the core clock trunk to leave at the port registers'
mean arrival, and the slack that sign-off reports on these ports includes the offset that remains
between them, so you need no separate figure for it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay budget
     - Output delay budget
   * - ``host_*``
     - 450 ps
     - 450 ps
   * - ``ddr0_*`` to ``ddr3_*``, ``mig_*``
     - 400 ps
     - 400 ps
   * - ``fab_*``
     - 500 ps
     - 500 ps
   * - ``axi_*``
     - 1.0 ns (of ``axi_aclk``)
     - 1.0 ns
   * - Every port in scan shift
     - 2.0 ns (of ``scan_clk``)
     - 2.0 ns

The Liberty views of ``brodick_rmc`` carry arcs only for the ports of ``axi_aclk`` and
``ref_clk``. The core clock is created inside the block at the PLL's output, so the host link,
DDR, migration and fabric ports have no arcs in them. Time those ports with the budgets above
against ``core_clk_out``, or read the netlists, SPEF and SDC of both levels for flat timing.

Resets
------

Every reset is active low, asserted asynchronously and released synchronously inside the block.
You can assert each one alone. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
     - What it clears
   * - ``rst_n``
     - core
     - 20 ns
     - All core state, the core registers and the DDR port credits. ``ddrN_rst_n`` follows it,
       and the banks then clear their memories for 256 cycles before ``host_*_ready`` can rise.
   * - ``axi_aresetn``
     - AXI
     - 20 ns
     - The AXI port alone, which drops a transfer in progress without a response. Core and PLL
       registers keep their values.
   * - ``ref_rst_n``
     - reference
     - 50 ns
     - ``PLL_DIV`` and ``PLL_CTRL.en``, which return to 10 and 1. If either held another value,
       the PLL drops lock and the core is reset with every effect of a core reset (``CTRL`` to 0,
       free queues and migrations lost).

The core is also held in reset until the PLL reports lock. The interface document (Resets) gives
the full effect of each reset.

DDR controllers
---------------

Each controller must:

- keep the order of requests to one address on its request port;
- return one ``ddrN_req_credit`` pulse for each request slot that it frees, and start with 8 slots;
- ignore ``ddrN_req_valid``, reset its port credits and drop read returns for earlier requests while
  ``ddrN_rst_n`` is 0;
- return read data for internal requests (opcode bit 39 set) on ``mig_ret_*`` with the request's
  tag, four beats a line, and take the write data of internal writes from ``mig_wr_*`` by channel
  and tag.

Firmware
--------

After power-up and after every core reset:

#. Wait for ``PLL_CTRL.lock``.
#. Clear the remap table in device DRAM (all entries zero) on the first start only. The table
   survives a core reset.
#. Write ``TABLE_BASE``, the thresholds and ``EPOCH``.
#. Push free frames with ``FREE_PUSH``. A frame on channel t must have home channel t and must not
   be used by any block. Frames handed out before a core reset are lost to the free list and should
   be pushed again after the table has been read back.
#. Set ``CTRL`` bit 0 and, if wanted, bit 1 (migration enable). Host traffic starts once the banks have
   cleared their memories (``STATUS[0]``).

Power
-----

VDD and VSS (0.7 V) reach the block from bumps on a 40 um grid with 16 um pads, on the block's M9
straps. VDDA (0.7 V) feeds the PLL alone from two bumps of its own north of the PLL keep-out. The
block's routing uses M1 to M7, and M8 and M9 carry power only.
The feed points below are those of the IR-drop analysis (``signoff/brodick_rmc.sources.toml``,
written from the layout by ``make brodick_rmc-sources``), in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points on M9
   * - ``VDD``
     - 40
     - Bump centres in 12 columns from x = 13.08 to 453.08, 40 apart, and 80 apart in y from
       y = 20 or 60 in alternate columns. Each pad feeds every ``VDD`` M9 strap wholly under it,
       two or three a pad, 108 points in all
   * - ``VSS``
     - 41
     - Bump centres on the grid points between the ``VDD`` bumps, each feeding every ``VSS`` M9
       strap wholly under its pad, 95 points in all
   * - ``VDDA``
     - 2
     - Three straps at x = 26.916, 29.916 and 32.916 under each of the bumps at y = 49.08 and
       89.08

The static drop limit of 3% is shared as 2% at the top and 1% in each bank, since the drops of the
two levels add. The power and drop figures are estimates, because the SRAMs' and the PLL's power is
what their views and the sign-off configuration state.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power on the workload
     - Static drop
     - Share of the limit
   * - ``remap_bank``
     - bank-signoff-8
     - 45.93 mW
     - 0.81% on VSS (5.7 mV), 0.70% on VDD
     - 1%
   * - ``brodick_rmc``
     - top-signoff-5
     - 219.2 mW
     - 1.63% on VDD, 1.55% on VSS, 0.55% on VDDA
     - 2%

PLL keep-out
------------

The PLL (``u_pll``, 40 x 32 um) sits at the south-west corner of the block, from (1.116, 1.08) to
(41.116, 33.08) um. No cells are placed within 8 um of it, no signal crosses it on any layer, and
the core grid has a hole over it. The routing blockage leaves a 1 um strip along its north edge
open for its pins. You must keep your own signal routing and power grid off the PLL in the same
way. The GDS holds ``rmc_pll`` as an empty cell, and the PLL's own layout comes from the clocking
team.

Scan and test
-------------

Set ``test_mode`` to 1 to run every domain from ``scan_clk`` with the reset synchronizers
bypassed, and ``scan_en`` to 1 to shift. There are 20 chains. Chains 0 to 15 run through the
banks (bank k holds chains 4k to 4k + 3) and then through one retiming flop at the top beside the
scan pins. Chains 16 to 19 are the top's own. Every stage is an SDFH cell with only an inverting
output, so a chain with an odd number of stages returns its data inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Stages
     - Through
   * - 0 to 15
     - 1,822 or 1,819 (four banks alike)
     - a bank and one retiming flop
   * - 16 to 19
     - 1,532, 1,532, 1,532 and 1,529
     - the top

The stage counts come from the stitched databases of run top-place-2d and change with
each layout. Each run of ``make scan-sim-brodick_rmc`` prints them.

The tester must meet the conditions of the shift constraints
(``constraints/brodick_rmc_shift.sdc``):

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
   * - ``scan_clk``
     - 100 MHz (10 ns) on the west edge. ``core_clk_out`` carries it in test mode.
   * - ``ref_clk``
     - 100 MHz, which still reaches the PLL's reference pin
   * - ``test_mode``
     - held at 1 for the whole test
   * - ``scan_en`` and every other input
     - changes between 0 and 2.0 ns after the ``scan_clk`` edge, counted from its mean arrival at
       the registers. ``scan_en`` is 1 while shifting.
   * - Outputs
     - sampled with 2.0 ns of setup and 0 ns of hold against the ``scan_clk`` edge, counted the same
       way
   * - Uncertainty
     - 30 ps setup and 10 ps hold on every clock

The shift constraints leave ``scan_en`` free, since held at 1 through the clock gates' test enable it
stops the timer's clock at the gates. They drop hold from registers to the data input of each scan
flop, which ``scan_en`` at 1 deselects (``make scan-data-proof`` proves it from the kit's cell
functions). Paths from ports keep their checks. No capture mode is timed: a capture pulse on
``scan_clk`` with ``scan_en`` at 0 clocks the AXI domain some 400 ps before the core domain at
this layout, so the data paths between the two would miss hold. Capture one domain at a time.

Hand-off views
--------------

``make handoff`` collects the views of each level into ``build/handoff`` from a finished build.
It builds nothing upstream of the finished layout, so run the back end first (``make signoff``
builds both levels). It then writes the top's LEF abstract and its Liberty views, one OpenROAD
session a corner (``flow/views_brodick_rmc.tcl``), and copies a file again only when its content
has changed. It stops on any missing input.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``remap_bank``
     - ``remap_bank.gds``, ``remap_bank.lef``, ``remap_bank_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``remap_bank.v``, ``remap_bank_ss.spef``, ``_tt.spef``, ``_ff.spef``,
       ``remap_bank_func.sdc``, ``remap_bank_shift.sdc``
   * - ``brodick_rmc``
     - the same set for the top
   * - ``rmc_pll``
     - ``rmc_pll.lef`` and one Liberty view a corner, written by ``views/make_pll_views.tcl`` from
       the PLL data of the specification
   * - (top)
     - ``manifest.txt``

The manifest gives each file's source, size and SHA-256, the commit of the checkout and whether it
had uncommitted changes, and the make target and log that made the file. Check your copy against
it before you use it. ``make handoff-check`` reads each level's LEF and Liberty views back into a
fresh OpenROAD session over the kit's technology and cell LEFs, and fails if any does not load or
if a view's pins differ from its LEF's.

Note the following when you use the views:

- The GDS of both levels leaves the SRAMs (``fakeram_256x64``, ``fakeregfile_128x64``,
  ``fakeram_256x128``, ``fakeram7_64x28``) and the PLL as empty cells, since the kit ships no
  layout for them. You must merge their layouts before chip-level DRC and LVS.
- The Liberty views of both levels were written from the functional constraints with the port
  drivers removed, since the tool would otherwise count a driver into every arc. They list the
  supplies as plain input pins.
- Each SDC sources the sign-off library's ``sdc.tcl``, which measures the mean clock arrival for
  the budgets that count from it: the scan ports at functional speed, the resets and every port in
  scan shift. Your timer must run Tcl and have that library at the same path.
- The SPEF of each level holds that level's own nets. For flat timing, read the bank's SPEF once for
  each of the four instances.

Not signed off
--------------

``remap_bank`` of the current design is signed off: it passed every sign-off check in run
bank-signoff-8 (setup +6.6 ps at SS, hold +10.0 ps at FF). The top is not. Its last whole sign-off
run is top-signoff-5, on the layout of top-route-4, finished with the scripts and RTL of commit
8e608fe, which is older than the current miss drain, watch release, free list, load average and port
budgets. That run passed 25 checks, IR drop among them (see Power), and left these open:

- Functional setup misses by 128.6 ps at SS on 132 endpoints, and is met at TT and FF.
- 161 pins exceed the 320 ps slew limit at SS.

No layout of the top of the current design is signed off. The README gives the other open items of
that run, the fixes made since and the figures of every target. The timing figures are estimates.
