Top global route 6: the tree stage buffers the constant nets again
==================================================================

``make THREADS=8 BANK_VIEWS=build/bank_views_final brodick_rmc-final`` ran the top again from its
tree stage with the scripts of commit 65cf331, the first make run with the output slew limit in
the constraints (commit c540bdb) and the tree stage's second repair of ``scan_en`` and
``test_mode`` (commit bf76b5b). Timing is at SS with 5% OCV, hold at SS and FF. The SRAM views are
typical only, so every figure is an estimate.

.. code-block:: text

   tree: 41 clock sinks moved from north of the bank row's south edge into the channel under it
   [INFO RSZ-0038] Inserted 80 buffers in 72 nets.
   tree: scan enable and test mode buffered again
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO RSZ-0032] Inserted 788 hold buffers.
   Design area 85735 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - Point
     - top-groute-4
     - top-groute-6
   * - clock stage, after repair: WNS / hold (ps)
     - -0.5 / +9.1
     - -1.7 / +9.1
   * - global routes, before repair: WNS / TNS / hold (ps)
     - -581.8 / -253,505 / -187.3
     - -708.5 / -208,111 / -198.6
   * - overflow
     - 0 after 16 passes
     - 0 after 25 passes
   * - round 1: slew buffers, setup, hold buffers
     - 883, -85.4, 555
     - 799, -246.9, 36 (hold left at -103.6)
   * - round 2: slew buffers, setup, hold buffers
     - 237, -102.4, 50
     - 274, -171.4, 788
   * - end of the stage: WNS / TNS / hold (ps)
     - -113.0 / -2,180 / +3.2
     - -332.8 / -9,787 / +6.4

The stage ended 220 ps worse than top-groute-4. In round 1, hold repair stopped after 36 buffers
because each further buffer cost setup, so hold was left at -103.6 ps on the migration return
port (``ret_copy_data``). Round 2 then met hold with 788 buffers, and setup fell from -171.4 ps
after its own repair to -332.8 ps. The worst path is again a DDR header output of bank column 1:

.. code-block:: text

     2   18.63  154.31   72.52  890.79 ^ _23394_/Y (INVx2_ASAP7_75t_R)
     1   68.22  535.99  159.10 1049.89 ^ place7377/Y (BUFx2_ASAP7_75t_R)
               1443.56  475.36 1525.25 ^ ddr1_req_hdr[52] (out)

A BUFx2 from placement drives 68 fF down the channel, and the 1,444 ps slew at the port stands
although the constraints limit output slew to 320 ps. The hold repair's order (after setup, in
each round) is what let setup fall in round 2. The run went on to detailed routing (top-route-2).
