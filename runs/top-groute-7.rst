Top global route 7: north ports buffered at their pins (trial)
==============================================================

Following top-groute-5, a trial on branch ``north-port-buffers`` (commit 5f163e7, on 65cf331) changed
two of the top's hooks. At the tree stage, it takes every repair buffer out of the channels,
margins and rows north of the bank row's south edge, moves the 32 gates left there into the channel
under the row, and gives each of the 911 north port nets a BUFx12f in the rows north of the
banks, under its pins, and a second one in the band at its register or loads. The wire between
the two is kept out of repair. At global routing, M2 to M6 are closed to 10% in the channels and
side margins north of the row. The run used ``make THREADS=4`` in a build folder of its own,
from the scan stage of the main run, beside top-groute-6 and its detailed route.

.. code-block:: text

   tree: 793 repair buffers taken out of the channels north of the row
   tree: 32 gates moved from the channels into the channel under the row
   tree: 911 north port nets buffered at their pins and in the band, 0 outputs with other loads left to repair

.. list-table::
   :header-rows: 1

   * - Point
     - top-groute-6
     - top-groute-7
   * - clock stage, after repair: WNS (ps)
     - -1.7
     - -61.8
   * - global routes, before repair: WNS / TNS / hold (ps)
     - -708.5 / -208,111 / -198.6
     - -802.9 / -240,496 / -153.9
   * - overflow, M7 demand
     - 0 after 25 passes, 7.6%
     - 0 after 25 passes, 12.9%
   * - round 1: setup after repair / TNS (ps), hold buffers
     - -246.9 / -19,231, 36
     - -239.4 / -27,312, 1
   * - round 2: setup after repair / TNS (ps)
     - -171.4 / -10,412
     - -250.8 / -12,616

The north traffic now crosses the bank row on M7, and global routing converged, but setup did not
improve. The worst paths moved from the DDR header outputs to the pass-through inputs
(``u_passthrough.stage_data[214]``). At the clock stage, such a path had 500 ps of input delay, a
register clocked 121 ps before the mean arrival that the port budget counts from, and a wire
between the two buffers of 56 fF and 313 ps on the placement estimate, which uses the platform's
average wire resistance (32 ohm/um) rather than M7's 12.5. The trial gives each north net one band
buffer, so a port whose loads are spread along the band drives them all from that point. The hold repair of round 2 had not ended when this record was written, and the trial
was not routed in detail. It stays off main. Before the pin buffers are judged again, the port registers' clock arrival
against the port budget and the wire estimate at placement need their own look.
