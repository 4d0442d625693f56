Bank route 8: the bank rebuilt from synthesis on eleven threads
===============================================================

The build folder was empty, so ``make remap_bank-early-views`` (six threads) and then ``make
remap_bank-final remap_bank-views build/remap_bank/final.gds THREADS=11`` rebuilt the bank from
synthesis, from the checkout of commit 2be0dbd, whose bank inputs are those of commit 9ded307
(bank-route-7, bank-signoff-9). The top's stages up to global routing ran beside it on four threads
(top-groute-26, top-groute-27). Figures are at SS (setup) and FF (hold) on the SRAMs' typical-only
views and are estimates.

.. code-block:: text

   stage            setup WNS   setup TNS   hold WNS
   cts                 -3.38      -10.26       9.48
   groute              10.68        0.00      10.07
   finish               6.63                  10.04

   route   markers after each pass: 18,624  3,546  2,934  155  5  1  1  0
           DRT-0267 elapsed time = 02:20:31 on 11 threads beside the top's runs, peak 19.6 GB
   eco     38 new cells; 43 instances new, resized or moved, on 83 nets
           markers after each pass: 685  436  425  22  4  4  0
           DRT-0267 elapsed time = 02:03:30, peak 21.6 GB
   finish  0 detailed-route markers

   synthesis to clock-stage views   22:28 to 22:40
   global routing                   to 22:52
   detailed routing                 22:52 to 01:17
   ECO                              01:17 to 03:28
   finish, GDS and views            03:28 to 03:41

Every figure above equals that of bank-route-7: the same slacks at each stage, the same markers
after each pass of the route and of the ECO, and the same 43 changed instances. The GDS has the same
size, 83,226,974 bytes; its sha256 (ddee07c5...) differs from bank-route-7's (bd67be6a...), and
the two files were not compared otherwise, since bank-route-7's is gone.

The views and GDS were then copied to build/bank_routed (views/ and final.gds), because the
top's global routing stage changed after this run (commit df4cc7b) and make would otherwise route
the bank again before the top's ECO: flow/groute.tcl is among the bank's stage inputs, and its
change adds options that only the top's settings set.
