Top global route 18: scan-out cells at their pins, scan clock balanced across the trees
========================================================================================

Commit af0bc55, top-groute-17's scripts with the cells between each scan-out retiming flop and its
port stood at the pin with the flop (commit 3a04965), and the AXI and reference trees behind BUFx2
delay lines that the tree stage lays (28 and 24) and the global routing stage sizes on the global
routes to the core tree's insertion (commit af0bc55). ``make brodick_rmc-groute THREADS=5`` from the
floorplan stage, since the pin plan now counts among the floorplan and placement stages' inputs,
with the bank's views of bank-signoff-7. Figures are at SS on the global routes and are estimates.

.. code-block:: text

   tree: 28 BUFx2 behind u_clock_reset.u_axi_clock_mux.u_mux
   tree: 24 BUFx2 behind u_clock_reset.u_ref_clock_mux.u_mux
   [INFO GRT-0303] Global routing runtime = 00:14:35        (0 overflow)
   groute: before balancing, registers from 791.4 to 915.0 ps, mean 831.2 ps, tap means within 77.2 ps
   groute: balance pass 3, registers from 822.9 to 905.3 ps, mean 871.3 ps, tap means within 22.1 ps
   groute: delay lines pass 2: ... trees behind their multiplexers: core 840.4 ps,
           axi_tree_delay 23 buffers, 846.7 ps, ref_tree_delay 29 buffers, 841.5 ps
   tns max -216321.95          (before repair)
   worst slack max -737.52
   [INFO RSZ-0032] Inserted 733 hold buffers.      (first round; 144 in the second)
   Design area 85498 um^2 59% utilization.
   tns max -256.18
   wns max -104.83
   worst slack min 10.05

A report of the saved database in a session of its own (SS and FF loaded) reads -111.1 ps with a
TNS of -2,929 ps, and hold +10.0 ps:

.. code-block:: text

   north wires 922, over 60 um below M7: 182
   trunk net trunk_line_2 routed 251 um for 96 um of half-perimeter (and two more)
   slew violators 69
   ret_copy_data[36]_reg/SI                 -111.13
   u_migration.pair_remapped_q[0][1]_reg/D  -104.83
   bank_rd_valid[0]_reg/D                    -48.55
   u_ingress.rd_ready_q_reg/D                -36.91
   eight more classes between -28 and -23 ps

In shift, on these routes and the shift constraints, the scan clock reaches the core registers at
946.0 ps on average, the PLL's divider and enable registers at 931.5 ps and the AXI port register
``axi_rdata[15]`` at 928.4 ps, so the three trees lie within 18 ps where top-groute-17 left the AXI
registers 645 ps early; no clock pin is over the slew limit. The scan-out ports are no longer among
the failing endpoints (-378 ps in top-groute-17).

The trunk's detours in the band's middle remain (see top-groute-15), and the registers' mean rose
again, to 871 ps. The 182 north wires below M7 are mostly those whose pins stand over the middle
channel (75, the migration ports) and the east side margin (66): they run straight down the channel
on M3 and M5, where global routing leaves 10% of those layers, rather than round a bank.

This database went on to detailed routing (top-route-5), which this session did not finish.
