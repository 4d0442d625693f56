Top clock tree 2: a tree that times
===================================

The top started again from its scan-stitched database (top placement 3b settings, with the
functional-mode cuts on the scan ports described below), through the new tree stage and the
clock stage of commit 4487812, run by ``make brodick_rmc-cts`` on six threads. The bank was
represented by views written from the gated bank's globally routed database (bank route 2), so
that its clock pin carries the bank's tree. Timing is at SS with 5% OCV, hold at SS and FF, with
parasitics estimated from placement.

Causes found
------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Change
   * - STA-1062, no path from ``core_clk`` to the generated clock on ``core_clk_out``
     - The constraints were read a second time in the session that built the tree. Read in a
       fresh session on the saved tree, they time ``core_clk_out`` without the warning.
     - The clock stage is split into ``tree`` (build, save ``tree.odb``) and ``cts`` (read the
       constraints once, balance, repair).
   * - Bank clock pins at 2,365 ps
     - The placement abstract of the bank has no tree, so its ``clk`` pin carries the
       capacitance of every register, 2,283 fF. The globally routed bank's view has 22.3 fF and
       a clock tree path of 194 to 260 ps at SS.
     - The top's corner views come from the bank's global-route database until the routed views
       exist.
   * - 473 ps slew on the output of the core clock mux
     - The placer left the mux at the centre of its loads, 250 um from the PLL.
     - The tree stage places the mux beside the PLL's ``clk_out`` pin, north of the keep-out.
   * - -334 ps from ``scan_in[17]`` to the SI pin of an AXI register
     - The core-to-AXI bound of one period applied to the scan input, whose budget counts from
       the core clock's mean arrival.
     - Functional mode cuts ``scan_in`` from the AXI and reference clocks, and those clocks from
       ``scan_out``. Scan enable is held low there, and shift mode times both ends.
   * - Register clock arrivals in two groups, 550 to 650 ps and 700 to 760 ps
     - The tree builder does not balance the 48 clock-gate branches when its macro and register
       balancing is off, and that balancing crashes with an instance-pin root
       (``balanceMacroRegisterLatencies``, also with the forwarded port held off the tree).
     - The clock stage moves each gate, through one buffer per target net, to the ungated net
       whose arrival comes closest to the ungated mean (606.5 ps) less the branch delay, and
       each bank's clock buffer to the net closest to that mean less the bank's insertion
       delay (226.8 ps).

After balancing, the bank clock pins arrive at 360 to 385 ps against an aim of 380 ps, and the
gate clock pins at 516 to 572 ps against aims of 466 to 504 ps. The wire estimate of 0.2 ps/um
is low for the gates, so their registers still arrive about 50 ps after the mean. Two attempts to
move the late pass-through leaves too (about 130 ps after the mean) made them later still, since
a long unbuffered wire or one buffer for twelve scattered leaves adds more than it saves. They
were dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Area
   * - after the tree, before repair
     - -143.9
     - -31,382
     - -198.0
     -
   * - after setup repair (637 resized, 94 buffers)
     - -69.2
     - -10,309
     -
     -
   * - after hold repair (180 buffers) and legalizing
     - -65.1
     - -1,779
     - -50.2
     - 85,027 um2, 63%

``report_clock_latency`` gives core clock register latencies of 266 to 781 ps, the latest at the
pass-through stage registers, and hold repair stopped with RSZ-0064 on the fabric inputs into
those registers (worst -66 ps at ``u_passthrough.stage_data[63]_reg/D``). Legalizing after
repair first failed (DPL-0036, 387 cells in the pass-through rows), and passed with a window of
1,500 sites by 300 rows.

Open after this run: the pass-through leaves, the remaining gate skew, the hold misses on the
fabric inputs, and the top's routing.

With the routed bank's views
----------------------------

A second run rebuilt the top from its floorplan with the routed bank's views
(``BANK_VIEWS=build/remap_bank/views``, commit 4487812, separate build folder). Scan stitching
gave WNS -52.5 ps and TNS -343 ps at SS with ideal clocks. After the tree, the ungated mean was
601.4 ps, the bank pins arrived at 345 to 446 ps against an aim of 375 ps, and the gate pins at
492 to 671 ps. Before repair, WNS was -177.0 ps and the worst hold -189.7 ps. Setup repair reached
-75.2 ps (33 endpoints, -482 ps). Hold repair found 2,769 endpoints, the worst on scan inputs of
the gated table-unit registers (``u_table_unit.g_bank[2].g_id[1].block[26]_reg/SI``), inserted
8,391 buffers to reach -125.9 ps and stopped with RSZ-0060 (maximum buffer count), so that run has
no clock-stage database. The chains cross from ungated to gated branches without lockup latches,
and functional mode still checks hold on those scan inputs.
