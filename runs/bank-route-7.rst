Bank route 7: the bank rebuilt from synthesis on ten threads
============================================================

The build folder of every earlier run was gone, so ``make remap_bank-final remap_bank-views
THREADS=10`` (after the clock-stage views, made on the default six threads) rebuilt the bank from
synthesis with the RTL and scripts of commit b8f3b0d, whose bank inputs are those of bank-route-6
and bank-eco-2. The bank ran alone on the machine except for the top's stages up to global routing,
which use one or two threads. Figures are at SS (setup) and FF (hold) on the SRAMs' typical-only
views and are estimates.

.. code-block:: text

   stage            setup WNS   setup TNS   hold WNS
   cts                 -3.38      -10.26       9.48
   groute              10.68        0.00      10.07
   finish               6.63                  10.04

   route   markers after each pass: 18,624  3,546  2,934  155  5  1  1  0
           DRT-0267 cpu time = 09:36:49, elapsed time = 01:19:10, peak 18.5 GB
   eco     43 instances new, resized or moved, on 83 nets
           markers after each pass: 685  436  425  22  4  4  0
           DRT-0267 cpu time = 06:23:13, elapsed time = 00:57:39, peak 20.9 GB

   synthesis to clock-stage views   06:26 to 06:33
   global routing                   06:33 to 06:44
   detailed routing                 06:44 to 08:06
   ECO                              08:06 to 09:08
   finish, GDS and views            09:08 to 09:12

Every figure above equals that of bank-route-6 and bank-eco-2, which ran on six threads: the
detailed router left the same number of markers after each pass of the route and of the ECO, and
the ECO changed the same 43 instances. On this machine the detailed router's result did not depend
on its thread count, and ten threads took 1 h 19 min for the route and 58 min for the ECO's
routing, against 3 h 46 min and 3 h 20 min on six threads beside the top's runs.

The bank's finished layout is 83,226,974 bytes of GDS (sha256 bd67be6a...).
