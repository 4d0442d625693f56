Top clock 1: where the core clock's spread at the top comes from
===================================================================

``scripts/clock_map.tcl`` read the finished top of top-final-1 with its SS extraction and the
functional constraints in OpenROAD, and wrote the late rising arrival of every register clock pin
and of every buffer and clock gate on a clock net, with their places; ``scripts/clock_map_summary.py``
tabulated the core clock at the top's own 6,111 registers (banks, SRAMs and the PLL left out). This is
a reading of the tree, not a check; it explains the setup miss and the port skew of top-signoff-1.
SRAM views are typical only, so the arrivals are estimates.

.. code-block:: text

   core_clk at 6111 top registers: mean 598.4, min 507.4, max 727.6 ps
   by x, 50 um columns: registers, mean, min, max (ps)
     50        173   619.2   613.9   680.5
     100       527   616.9   603.1   649.2
     150       779   638.8   600.4   727.6
     200      1327   655.3   556.2   726.2
     250      1498   591.2   513.0   686.9
     300       760   553.8   515.1   685.7
     350       236   530.9   507.4   579.9
     400       494   518.2   507.7   607.4
     450       306   528.6   513.3   567.3
   by unit, latest first (excerpt)
     commit_frame                28   704.3   673.3   721.3
     u_migration.g_slot[1]      188   680.8   612.4   727.6
     ddr1_req_hdr                80   680.7   538.2   721.5
     u_crossbar.g_bank[0]       343   617.5   613.1   647.9
     u_crossbar.g_bank[1]       343   604.3   597.2   726.1
     u_crossbar.g_bank[2]       343   545.8   523.9   549.4
     fab_out_data               288   524.9   509.2   533.6
     u_crossbar.g_bank[3]       343   512.6   507.4   557.2

The spread is mostly a west-to-east slope across the band, about 130 ps from the columns at 150 to
250 um to those east of 350 um, with the migration controller and the mig_* and ddr1_* port
registers latest. It is already in the ungated tree: the inputs of the 195 leaf buffers span 466 to
673 ps. The tree builder's root buffer stands at (246.8, 59.7) um, the centre of its sinks, and
its input sees the clock at 222 ps, behind four repair buffers on the 220 um wire from the clock
multiplexer beside the PLL. Its two first-level branches then differ by 76 ps at their inputs
(391 ps west, 315 ps east).

The tree stage's own hook (``repair_clock_nets -max_wire_length 60`` after the build, added after
top-groute-3) put 35 buffers on 20 of the tree's upper nets, of mixed Vt and size, wherever a net
was long, with no balancing after; they stand on some branches and not on their siblings. Before
that hook the registers spread from 281 to 979 ps (top-groute-3); with it, from 507 to 728 ps.
The crossbar path that sets the worst setup slack at sign-off launches from bank 1's FIFO at 725 ps
and is captured at bank 2's at 456 ps.

What this calls for in the next pass, none of it tried yet: a trunk of the architecture's kind
(from the clock multiplexer along the band, buffered at a fixed spacing and balanced by hand), with
the tree builder run only below its taps, so that no long upper net is left for repair; the
repair of clock nets before balancing rather than after; and the bank clock pins and clock-gate
groups aimed at the trunk's arrival.
