Bank ECO 1: slew, setup and hold on the routed bank
===================================================

The ECO stage (``flow/eco.tcl``) starts from the routed bank of bank route 3. It reads the routed
wires' parasitics for SS and FF, repairs slew with a 10% margin, setup with a 5 ps margin and hold
with 10 ps, legalizes only the new and resized cells with every other cell locked, and routes the
nets of those cells again.

Repair found the same slack as sign-off had (setup -11.92 ps, TNS -255 ps at SS, hold -2.19 ps at
FF). It resized 16 cells (14 of them to a faster flavour) for setup, reaching +5.2 ps, put 18
buffers on 10 nets for slew and 221 hold buffers on watch-unit scan inputs, and moved 255 cells by
324 um in all. The nets to route again were 508.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Symptom
     - Cause
     - Change
   * - 1
     - The detailed router's first pass reached 691,740 markers at 30% of the die and 1,102,543
       at 60%, and was stopped.
     - The stage extracted its parasitics in the same session, and extraction drops the router's
       patches from every wire. The router then had to repair the whole layout.
     - The routing stage writes ``route.spef`` after saving its database, and the ECO reads it.
   * - 1
     - Track assignment took 374,000 wires, as many as the full route.
     - The detailed router routes every net that has guides again, and the routed database keeps
       the global route's guides.
     - The guides of every net that the ECO does not touch are dropped before detailed routing.
   * - 2
     - 1,747 markers after the first pass and 586 after the second, then DRT-1231 on
       ``u_miss.entry_location[141]_reg/SI`` and on a scan-enable pin of the watch unit.
     - A new neighbour moved the access point of an untouched pin, and its old wire no longer
       reached it.
     - The nets of every cell within 1 um of a changed cell, in its row and the next, lose their
       wires and keep their guides.

   * - 3
     - 14,395 markers after the first pass and 1,433 after the second, then DRT-1231 again in the
       third pass, on ``u_queue.g_slot[3].header[72]_reg/SI``.
     - The 6,362 neighbour nets that lost their wires made the first pass far dirtier, and one pin
       still had no access point at all, so a moved wire is not the whole cause. A new cell beside
       it probably covers its only access.
     - Not yet found. The next attempt legalizes the new cells with a site of padding on each
       side and leaves the neighbours' wires in place.

Each attempt's first pass took about 50 minutes on four to six threads, since the router visits
every tile, and each later pass about 25. The ECO stage therefore has not yet produced a routed
database, and the bank's sign-off figures still come from bank route 3.
