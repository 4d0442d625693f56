Bank route 6: the bank rebuilt from synthesis with the mended miss drain and watch release
===========================================================================================

``make remap_bank-final remap_bank-views remap_bank-picture THREADS=6`` rebuilt the bank from
synthesis with the RTL of commit 1d2e128 (round-robin drain and install picks, a miss entry closed
to new headers once it drains, and headers that wait while their watch slot releases) and the
scripts of bank-route-5, beside the top's runs and the bench. Synthesis gave 40,361 cells (39,983
before). Synthesis to global routing took 25 minutes. Figures are at SS and rest on the SRAMs'
typical-only views, so they are estimates.

.. code-block:: text

   stage            setup WNS   setup TNS   hold WNS
   cts                 -3.38      -10.26       9.48
   groute              10.68        0.00      10.07
   route (routed)      -0.31       -0.60       0.66     (ECO's first report, on the route's extraction)

   [INFO DRT-0199]   Number of violations = 18624.   (passes 0 to 7: 18,624, 3,546, 2,934, 155, 5, 1, 1, 0)
   [INFO DRT-0267] cpu time = 19:03:18, elapsed time = 03:46:11
   Design area 9675 um^2 53% utilization.
   eco: 43 instances new, resized or moved
   eco: wires taken off 43059 nets

Detailed routing ended with no marker after eight passes and took 3 hours 46 minutes on six
threads. The ECO stage then repaired one slew, 17 setup endpoints (by resizing five cells) and 32
hold endpoints (37 buffers), and, as the stage does for any change, took every wire off to route
the whole bank again. That reroute was still running when the session's work was landed, so the
ECO, finishing, views and sign-off of this bank are not done, and no figure of the finished bank
exists yet. The views that ``make remap_bank-early-views`` wrote from this run's clock stage served
top-groute-20.

The ECO's full reroute costs about as much as the first detailed route. For a change of a few dozen
cells, routing only the touched nets with their neighbours' wires taken off would be far shorter;
the stage's comment gives why the whole bank is routed again (bank-route-4 held at 1,021 markers
with the old wires kept).
