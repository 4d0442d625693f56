Top route 2: detailed route of top-groute-6
===========================================

The make run of top-groute-6 went on to the route stage on eight threads, with a top global
route that ended at -332.8 ps. The router started at 22,682 markers and ended with none after
1 h 19 min, on a machine that also ran a second top flow and CI. A diagnosis session then read the
routed database with the router's extraction (``route.spef``) at SS and FF.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22682.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:11:11, elapsed time = 01:18:39, memory = 18612.59 (MB), peak = 22939.02 (MB)

.. list-table::
   :header-rows: 1

   * - Point
     - top-route-1
     - top-route-2
   * - global routes, end of stage: WNS / TNS (ps)
     - -113.0 / -2,180
     - -332.8 / -9,787
   * - routed, router's extraction: WNS / TNS (ps)
     - -203.4 / -11,290
     - -311.6 / -32,318
   * - hold (ps)
     - -2.7
     - -60.3 (30 endpoints)
   * - pins over the slew or capacitance limit
     - 331
     - 314
   * - router markers, time
     - 0, 51 min
     - 0, 1 h 19 min

The worst setup paths are the DDR header outputs of bank column 1 (``ddr1_req_hdr[52]``, -311.6 ps,
with 1,314 ps of slew at the port against the 320 ps limit), the scan inputs into bank 3
(``u_bank3/scan_in[1]``, -220.3 ps), the DDR resets and the pass-through inputs. The worst hold
paths end on the scan-out retiming flops (``scan_out[10]_reg/D``, -60.3 ps) and in the crossbar.
The database then went to the ECO stage of the same make run. These figures are estimates, since
the SRAM views are typical only.
