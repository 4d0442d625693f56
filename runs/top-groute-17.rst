Top global route 17: north pins spread, with M7 counted on wider tracks
========================================================================

Commit 8e608fe, top-groute-16's scripts with the north pins spread evenly over their ranges on free
M7 tracks in the tree stage (taken back after top-groute-14, where M7 was still halved over the
banks, and brought back here). ``make brodick_rmc-groute THREADS=5`` from the floorplan stage, with
the bank's views of bank-signoff-7. Figures are at SS on the global routes and are estimates.

.. code-block:: text

   tree: 934 north pins spread over their ranges
   tree: 3853 sinks on core_clk_out, trunk at y 94.0 um, 8 columns of 59.7 um from x 19.4 um
   tree: 5 register groups taken off leaves that reached them from afar
   [INFO GRT-0303] Global routing runtime = 00:14:56        (0 overflow)
   groute: before balancing, registers from 714.0 to 816.6 ps, mean 754.2 ps, tap means within 78.0 ps
   groute: balance pass 3, registers from 770.9 to 812.9 ps, mean 795.0 ps, tap means within 19.9 ps
   tns max -325287.66          (before repair)
   worst slack max -600.42
   Design area 85391 um^2 59% utilization.
   tns max -1187.96
   wns max -378.32
   worst slack min 10.10

A report of the saved database:

.. code-block:: text

   north wires 922, over 60 um below M7: 182
   trunk net trunk_w_0 routed 236 um for 61 um of half-perimeter (and three more)
   slew violators 50
   scan_out[13] (output)                1255.59 1633.34 -377.75 (VIOLATED)
   ret_copy_data[36]_reg/SI             1633.17 1702.21  -69.04 (VIOLATED)
   u_migration.pair_remapped_q[0][1]_reg/D 1647.31 1693.12 -45.81 (VIOLATED)
   u_bank3/scan_in[3] (remap_bank)      1555.71 1596.72  -41.01 (VIOLATED)

Against top-groute-15 the TNS after repair falls from -1,681 to -1,188 ps, hold is met (+10.1 ps),
the registers lie within 42 ps (from 88 ps), slew violators fall from 118 to 50, and north wires
below M7 from 212 to 182 (250 of the 435 inputs alone in top-groute-13). The worst path is the
scan-out inverter of top-groute-15, fixed since. The trunk's level-0 branches still go round the
staging SRAMs' gap (see top-groute-15).

In shift, on these routes, the scan clock reaches the core registers at 898 ps on average, the
reference tree's registers at 383 ps behind its line of 8 BUFx2 (515 ps from the mean) and the AXI
registers at 253 ps (645 ps), against the 500 ps that the clocks check allows. The reference line
sized on these routes to the core tree's insertion came to 26 buffers (767.6 against 764.2 ps
behind the multiplexers). Commit af0bc55 lays lines on both trees and sizes them in the global
routing stage.

This database went on to detailed routing (top-route-4).
