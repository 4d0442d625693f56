Top route 1: first detailed route of the top
============================================

The global routes of top-groute-4 (scripts of commit a5b8a8d, routed bank views) were routed in
detail by ``make build/brodick_rmc/route.odb`` on eight threads, on M1 to M7. The router ended
with no marker after 51 minutes (6 h 7 min of processor time, 23.2 GB at its peak), and the stage
took 58 minutes with its extraction.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 928387 um.
   Total number of vias = 524675.

.. image:: brodick_rmc_routed.png
   :width: 600

The routed top: the four banks in a row above the band, the PLL in the south-west corner, and the
staging SRAMs and free list in the middle of the band.

Timing on the router's own extraction
-------------------------------------

A diagnosis session read ``route.odb`` with ``route.spef`` for both corners and the functional
constraints of commit c540bdb, which add the 320 ps slew limit on output ports. Timing is at SS
with 5% OCV, 30 ps setup and 10 ps hold uncertainty; the SRAM views are typical only, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global routes, end of the stage
     - -113.0
     - -2,180
     - +3.2
   * - detailed routes, extracted
     - -203.4
     - -11,290
     - -2.7

.. code-block:: text

   ddr1_req_hdr[35] (output)            1086.58 1290.00 -203.42 (VIOLATED)
   u_bank3/scan_in[2] (remap_bank)      1238.63 1363.61 -124.98 (VIOLATED)
   u_passthrough.stage_data[51]_reg/D (SDFHx1_ASAP7_75t_R) 1368.89 1459.60  -90.72 (VIOLATED)
   u_migration.pair_count_q[0][15]_reg/D (SDFHx1_ASAP7_75t_R) 1393.25 1477.63  -84.38 (VIOLATED)

Setup lost 90 ps against the global routes. The
misses fall in four families:

* DDR port outputs of bank column 1, whose wires run down the channel between banks 1 and 2
  (top-groute-4), with slews up to 1.54 ns at the pin.
* Scan inputs into bank 3. Each must cross about 400 um from its west pin within the 500 ps port
  budget and then reach the head of its chain inside the bank. The budget leaves no room for
  that, and a retiming register near the west pins would be the structural fix.
* The pass-through data registers under the ``fab_*`` pins, by up to 91 ps.
* Migration-controller paths with about 100 ps of clock skew against them.

The slew report lists 331 pins over 320 ps. Besides the output ports, they are the scan-enable
pins of the 41 registers that the tree stage moved out of the channels (up to 866 ps, since the
scan-enable tree was buffered at the scan stage for their old places and repair leaves the net
alone while the functional constraints hold it at 0), the clock multiplexers' select inputs from
``test_mode`` (constant in each mode, so also left by repair), and long nets that the router
lengthened. The ECO stage has not run on this database in the flow; no GDS, sign-off or flat
timing was reached.
