Top global route 16: the trunk's columns without the scan-out retiming flops (stopped)
=====================================================================================

Commit 18f00d1, top-groute-15's scripts with the scan-out retiming flops at the west pins left out
of the trunk's column box, which they had stretched to the die's edge in top-groute-14 (first
column from x = 1.7 um). ``make brodick_rmc-groute THREADS=5``. Stopped in the second repair round
once top-groute-17, which adds the north pins' spreading to this, had finished.

.. code-block:: text

   tree: 3853 sinks on core_clk_out, trunk at y 94.0 um, 8 columns of 56.5 um from x 19.4 um
   groute: balance pass 3, registers from 736.5 to 831.5 ps, mean 764.8 ps, tap means within 18.8 ps
   tns max -124298.66          (before repair)
   worst slack max -373.95
   worst slack min -84.08

The box alone did not remove the trunk's detours in the band's middle (see top-groute-15), and the
registers spread over 95 ps as in top-groute-15.
