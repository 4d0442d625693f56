Bank ECO 2: the mended bank's ECO, routing only the touched nets, and its finish
==================================================================================

``make remap_bank-eco THREADS=6`` on the routed bank of bank-route-6 (commit bba19b4's ECO stage),
then ``make remap_bank-final remap_bank-views remap_bank-picture THREADS=6``. The ECO now takes the
wires off only the nets of new, resized or moved cells and keeps every other net's wires and guides
for the detailed router. Figures are at SS (setup) and FF (hold) on the typical-only SRAM views and
are estimates.

.. code-block:: text

   eco: before repair          tns max -0.60 / worst slack max -0.31 / worst slack min 0.66
   RSZ: 1 slew buffer; 17 setup endpoints, 5 cells resized (4 to another flavour); 32 hold
        endpoints, 37 hold buffers
   eco: 38 new cells
   eco: 43 instances new, resized or moved, on 83 nets
   eco: wires taken off 0 touched nets
   pin access 8 min 10 s
   pass 0   685 markers   37 min 15 s
   pass 1   436           40 min 38 s
   pass 2   425           23 min 48 s     (152 M1 and 265 M2 metal spacing)
   pass 3    22           24 min 45 s
   pass 4     4           19 min 01 s     (guides tiles)
   pass 5     4           13 min 54 s     (guides tiles)
   pass 6     0           about 32 min    (stubborn tiles; the rest of the elapsed time)
   DRT-0267 elapsed time = 03:20:05 (whole detailed_route)
   finish: 0 detailed-route markers; worst slack max 6.63 (SS), worst slack min 10.04 (FF)

The incremental global route had already taken the wires off the 83 touched nets, so the stage's
own step found none left to take. The detailed router still visited the whole bank in every pass
and rerouted nets beyond the touched ones (the wire length changed on every layer), so the stage
took 3 h 20 min on six threads against 3 h 46 min for the first route of bank-route-6. The first
pass left 685 markers against 3,565 when every wire was taken off, but 417 metal spacing markers
on M1 and M2 stayed through passes 1 and 2 before pass 3 cleared most of them. During pass 6
the top's detailed route, running beside it, was paused for about ten minutes to keep both runs
within the machine's memory (42 of 47 GB in use).

The finished bank reads +6.6 ps of setup at SS and +10.0 ps of hold at FF on the finishing stage's
extraction. Its routed views differ from the clock-stage views of bank-route-6 by about 2 ps in the
clock pin's insertion delay (SS min 189.5 ps against 191.7 ps; FF 117.8 against 119.2 ps), and the
abstract LEF only in the threshold-voltage layers' outlines, so the top built on the clock-stage
views sees the same metal obstructions and nearly the same clock.
