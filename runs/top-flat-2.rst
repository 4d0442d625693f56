Top flat 2: shift mode again, with the data-input hold exception
================================================================

``make flat-session-shift_ss`` and ``flat-session-shift_ff`` (``FLAT_THREADS=4``) timed both levels
flat on the layout of top-final-1 and bank-route-5, as in top-flat-1, with the shift constraints of
commit d6cc9a5: scan enable stays free, and hold is dropped at the data input of each scan flop,
which scan enable high deselects in shift (``make scan-data-proof`` proves that from the kit's cell
functions). The functional sessions were not run again, since their constraints did not change;
top-flat-1 gives them. A first try held scan enable at 1 by case analysis instead: through the
clock gates' test enable that left 14,431 clock pins of scan_clk without an arrival, so it was
dropped.

.. code-block:: text

   session     setup WNS    setup TNS   hold WNS     hold TNS   failing   time s  verdict
   shift_ss       662.04         0.00    -242.74    -10599.42        51      145  FAIL hold WNS -242.74 ps at 51 endpoints; 570 slew violations
   shift_ff       753.97         0.00    -166.30     -7613.79        60      176  FAIL hold WNS -166.30 ps at 60 endpoints; 363 slew violations

Against top-flat-1 (-480.7 ps at 217 endpoints at SS, -321.8 ps at 483 at FF), the data paths
between domains are gone. What remains lies in the top: the AXI read outputs (``axi_rresp``,
``axi_rdata``), whose registers the AXI tree clocks at about 164 ps against the scan clock's mean
register arrival of about 510 ps that the port budget counts from, and the removal check of the
core reset synchronizer from ``rst_n``. The banks pass (hold +45.4 ps at SS, +9.2 ps at FF), and
so do paths across their edge.
