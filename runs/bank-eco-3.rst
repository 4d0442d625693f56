Bank ECO 3: routing the touched nets with every other net held (not finished)
==============================================================================

The ECO of bank-eco-2 took 3 h 20 min on six threads for 43 changed cells, because the detailed
router loads and checks every kept net in every window of every pass. This run tried to hold the
untouched nets instead: each routed net that the repair left alone had its shapes copied into
special wires and was marked special, its own wire and guides set aside, so that the router would
treat it as fixed and spend its passes on the touched nets alone. Afterwards the copies were taken
off and the wires and guides given back. The scripts are in commits b65b5e1 to 2a22b91; commit
033483c puts the ECO stage back as it was for bank-eco-2, so the bank's signed-off layout and
views (bank-eco-2, bank-signoff-8) still stand.

A first test read the ECO database of bank-eco-2, took the wires off 40 random signal nets of two
to four pins, held the other 43,102 routed nets and routed on three threads:

.. code-block:: text

   hold 43,102 nets (954,543 shapes)     20 s
   pin access, every instance            3 min 00 s
   pass 0     16 markers                 4 min 37 s
   pass 1      0 markers                 5 min 25 s
   total                                 14 min, peak 7.9 GB
   held nets with the same wire length and shape count afterwards: 43,121 of 43,142

The router takes the regular wires off special nets as it writes its result, so each held net's
wire was detached before routing and attached again afterwards. With the routing stage's access
points left in the database, the router crashed as it wrote its own back (dbITerm::setAccessPoint),
so the stage cleared them first.

The bank's own ECO (``make remap_bank-eco THREADS=3``, the repair of bank-eco-2: 38 new cells, 43
instances changed, 83 nets) did not finish:

.. code-block:: text

   every untouched net held (43,059)     pass 0 162 markers (4 min 54 s), then 30, 12, 6, 6, 6
                                         6 M2 shorts between touched and held wires, stopped
   nets within 1 um of a changed cell    2,189 nets left free: 429 markers 30% into pass 0
     left free                           (4 min 55 s), stopped
   rounds: 8 passes, then release the    the 6 nets named by the markers released; the router
     held nets that the markers name     stopped at once with DRT-0218 (guide not connected to
                                         design) on all 6, whether their wires were taken off,
                                         kept, or routed globally again for fresh guides

A last variant, not kept in the stage, held only the nets with no M1 to M3 shape within 0.3 um of a
touched net's pin and left the other 3,228 routed nets free, on six threads. Its first pass left
1,202 markers (12 min 08 s) and its second 1,002 (10 min 58 s), against 685 and 436 when every
net stayed regular in bank-eco-2, at a third of the time a pass. It was stopped there.

The six nets are untouched nets whose cells did not move, and the same guides routed in
bank-route-6. The cause of DRT-0218 is not found. One possibility, not checked, is that pin access
for their pins is computed against the special wires of their held neighbours. Until this is found,
the ECO keeps every other net regular, as in bank-eco-2.
