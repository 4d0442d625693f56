Top ECO 1: the ECO stage on the first routed top
================================================

A diagnosis session ran the flow's ECO script (``flow/eco.tcl``) on the routed database of
top-route-1 by hand on eight threads, outside make, with the functional constraints of commit
c540bdb (320 ps slew limit on output ports). It then extracted the result with the kit's rules and
timed it at both corners. Timing is at SS with 5% OCV; the SRAM views are typical only, so every
figure is an estimate. The database is not a make target and was not finished, streamed or signed
off.

.. code-block:: text

   [INFO RSZ-0034] Found 387 slew violations.
   [INFO RSZ-0038] Inserted 124 buffers in 368 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 218 new cells
   eco: wires taken off 37389 nets
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew misses
   * - routed (top-route-1)
     - -203.4
     - -11,290
     - -2.7
     - 331
   * - after the ECO, extracted again
     - -134.1
     - -6,887
     - -1.3
     - 256

The ECO routed every net again on its guides in about 72 minutes with no router marker. The worst paths
are now the pass-through data inputs (``u_passthrough.stage_data[285]``, -134.1 ps), whose wires
come down from the ``fab_in_*`` pins over bank 3 and the east margin, then the DDR port outputs of
bank column 1 (-109.7 ps). The slew misses that remain are on those output ports and on the
scan-enable pins of the registers moved out of the channels, which the ECO's repair cannot reach
(commit bf76b5b buffers the scan enable again at the tree stage). North-edge ports whose wires run
down the channels between banks are the top's main open problem.
