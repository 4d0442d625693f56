Top ECO 3: repair on the routed layout of top-route-5 (routing stopped)
========================================================================

``make brodick_rmc-eco THREADS=10`` on the routed layout of top-route-5, with the ECO stage of
commit 2a22b91 (the held nets of bank-eco-3) and the bank's views of bank-eco-2. Figures are the
repair's own, at SS for setup and FF for hold on the routing stage's extraction, and are
estimates.

.. code-block:: text

   slew     196 nets, 172 buffers, 7 resized
   setup    478 endpoints; after repair 11 left, WNS -112.0 ps, endpoint TNS -1,009.7 ps, at
            u_migration.pair_block_q[0][46]_reg/D; 321 resized (254 to a faster flavour),
            33 pin swaps, 1 clone (RSZ-0062, unable to repair all)
   hold     252 endpoints, -21.9 ps before, +10.0 ps after, 405 hold buffers
   eco: 578 new cells
   eco: 854 instances new, resized or moved, on 1820 nets
   eco: 37393 routed nets held
   pass 0   5,956 markers at 70% (10 min 35 s), stopped

The repair leaves only the migration unit's offer to pair path, whose endpoints at
``u_migration.pair_block_q[0][*]`` miss by up to 112 ps, as on the global routes of top-groute-23.
The run was stopped in its first pass, since the held-net routing of bank-eco-3 could not release
nets for a second round. The ECO of the top has not run with the stage as it now stands.
