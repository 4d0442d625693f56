Top sign-off 5: whole run on the finished layout of top-route-4
================================================================

``signoff run signoff/brodick_rmc.toml -j 8 --record`` from a checkout at commit 8e608fe, on the
layout of top-route-4 (scripts of top-groute-17), with the bank's views, GDS and whole run of
bank-signoff-7. It took 81 minutes and wrote runs/signoff.csv.

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           3 of 3 items passed      (VDD 1.632%, VSS 1.545%, VDDA 0.549%, at most 2)
   PASS  levels       1 of 1 items passed
   OPEN  electrical   7 of 13 items passed     (slew: 161 pins over at SS, worst 558 ps)
   OPEN  slack        35 of 42 items passed
   OPEN  clocks       12 of 13 items passed    (scan clock 573 ps from the mean in shift)
   FAIL  routing      6 of 7 items passed      (no marker; only the pending row had nothing under it)
   SIGNOFF FAIL brodick_rmc (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

Slack, by item that fails:

.. code-block:: text

   setup/func/SS         -128.6 ps  offer_block_q[102] -> pair_remapped_q[0][1]; 132 of 14,179 endpoints, 4.3 ns
   output_setup/func/SS  -288.1 ps  scan_out[13]_reg/QN -> scan_out[13]; 7 of 839 endpoints
   output_setup/func/TT  -200.4 ps  the same
   output_setup/func/FF  -155.1 ps  the same
   hold/func/FF            -2.3 ps  host_wr_hdr[4] -> bank_wr_hdr[4]_reg/D; 1 endpoint
   hold/shift/TT           -4.3 ps  scan_en -> ecc_inject_arm[0]_reg/SE; 3 endpoints
   hold/shift/FF          -13.0 ps  the same

Functional setup passes at TT and FF, and removal passes everywhere. Against top-signoff-4: setup at
SS from -163.3 ps over 24 endpoints to -128.6 ps over 132 (the scan inputs into banks 2 and 3 and the
pass-through inputs no longer fail; the migration write data and the offer-to-pair path do); slew
from 418 pins to 161; the clock slew at TT, the router marker and the unbuffered ``ref_clk`` are
gone; crossings and levels pass. The scan outputs and the shift spread were fixed after this
layout's scripts (top-groute-18), and the north wires in the channels after that (commit 2e2d807);
neither is routed yet.
