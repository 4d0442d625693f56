Top global route 4: every clock sink kept in the band
=====================================================

The top was rebuilt from its floorplan on the routed bank's views (bank-route-5) by ``make
build/brodick_rmc/groute.odb`` on eight threads. Timing is at SS with 5% OCV, hold at SS and FF,
30 ps setup and 10 ps hold uncertainty. The SRAM views are typical only, so every figure is an
estimate.

Cause
-----

In top-groute-3 the tree builder stood its root buffer at (246, 145 um), in the 10 um channel
between banks 1 and 2, and ran its upper nets through that channel. It centres the root on the
box around its sinks, and timing-driven placement had drawn 41 registers of the migration return
port (``ret_copy_data``) and two DDR port valid registers up the channels towards their north pins,
as far as 289 um. The soft blockage over the bank row keeps most cells out of it but not these.

Fix
---

A tree-stage step (``flow/brodick_rmc_tree_before_build.tcl``) moves every cell with a clock pin
that stands north of the bank row's south edge straight down into the channel under the row, and
legalizes it, before the tree is built.

.. code-block:: text

   tree: 41 clock sinks moved from north of the bank row's south edge into the channel under it
   cts: pass 5, ungated registers' mean arrival 524.2 ps
   cts: pass 5, 19 way buffers, longest way 444 um, pins within 67.7 ps of their aims

Result
------

.. list-table::
   :header-rows: 1

   * - Point
     - top-groute-3b
     - top-groute-4
   * - clock stage, after repair: WNS / TNS / hold (ps)
     - -51.4 / -1,071 / +8.7
     - -0.5 / -0.9 / +9.1
   * - clock stage, hold buffers
     - 829
     - 648
   * - global routes, before repair: WNS / hold (ps)
     - -390.1 / -164.2
     - -581.8 / -187.3 (TNS -253,505)
   * - overflow
     - 0 after 17 passes
     - 0 after 16 passes
   * - round 1: slew buffers, setup, hold buffers
     - 622, -148.1, 883
     - 883, -85.4, 555
   * - round 2: slew buffers, setup, hold buffers
     - 161, -177.3, 883
     - 237, -102.4, 50
   * - end of the stage: WNS / TNS / hold (ps)
     - -159.0 / -14,324 / +0.9
     - -113.0 / -2,180 / +3.2
   * - area
     - 85,587 um2, 59%
     - 85,623 um2, 59%

The clock stage met setup within half a picosecond, and the stage's TNS after repair fell by a
factor of six. The global routes still cost far more than placement estimated. The worst paths
are now the DDR port outputs of bank column 1 (``ddr1_req_hdr[71]``, -113.0 ps) and the
migration controller's pair counters (``u_migration.pair_count_q[0][15]``, -89.9 ps, with 108 ps
of clock skew against it). The scan inputs into bank 3, worst in top-groute-3, no longer fail.

.. code-block:: text

     1   59.13  485.74  173.53  980.30 ^ place7218/Y (BUFx2_ASAP7_75t_R)
                894.11  275.59 1255.89 ^ ddr1_req_hdr[71] (out)

The output buffer stands at (220, 116 um) under its pin at (219, 292 um), but the global route of
the port net does not climb to M7 over bank 1. It runs east to the channel between banks 1 and 2
and north through it on M2 to M6, so the net carries 59 fF and reaches the pin with an 894 ps
slew. Output ports carry no slew limit in the flow's constraints, so repair left it. The stage
took about 1 h 31 min. Detailed routing of this database was started to measure the router's
time and markers at the top.

Experiment: the channels closed to lower layers
-----------------------------------------------

To push the north nets onto M7 over the banks, a diagnosis session routed the clock stage's
database again with 90% of M2 to M6 taken away in the side margins and the channels between the
banks, north of the channel under the row. It did not converge (1,968 overflows after 30 extra
passes, 1,647 of them on M6), M7's demand doubled, and setup fell to -3.2 ns before repair. M7
over the banks cannot carry the north traffic alone, so the channels stay open. The output ports
instead get the cells' 320 ps slew limit in the constraints, so that repair buffers their wires
in the channels (commit c540bdb).
