Top global route 5: the channels emptied of repair buffers
==========================================================

The north ports' wires reach their band registers down the channels between banks on M2 to M6,
and the first attempt to push them onto M7 (the experiment at the end of top-groute-4) overflowed.
A diagnosis session now looked at what stands in those strips on the clock stage's database of
commit 65cf331 (same scripts as bf76b5b). North of the channel under the bank row, the strips hold
no register but 861 buffers and 33 small gates that repair placed on long port wires:

.. code-block:: text

   chan: BUFx16f 593
   chan: BUFx12f 95
   chan: BUFx4f 61
   chan: INV 23
   chan: 861 buffers north of the row's south edge

Each of those buffers has its pins on M1 in a channel, so its nets must use the lower layers
there, and closing those layers overflowed. The session took the 861 buffers out and closed 90%
of M2 to M6 in the strips from 3 um above the row's south edge to 6 um under the die's north edge,
then routed globally with 30 extra passes on four threads.

.. list-table::
   :header-rows: 1

   * - Point
     - Overflow
     - M7 demand
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock-stage database, stock global route (top-groute-4 scripts)
     - 0
     - 7.6%
     - -708.5
     - -198.6
   * - strips closed, buffers kept (top-groute-4 experiment)
     - 1,968
     - about twice
     - -3,200
     - not read
   * - strips closed, channel buffers taken out
     - 74 (72 on M6, 2 on M4)
     - 13.6%
     - -1,311.6
     - -327.5

Setup is timed at SS on the global routes before any repair, so every figure is an estimate. With
the buffers gone, the route nearly converges, so M7 over the banks can carry the north traffic
and the earlier overflow came from the channel buffers' pins, not from M7. The wires are now
unbuffered, and each port's driver or input load sees about 170 um of M7 and more. The worst
paths are the DDR response inputs into the table unit and the staging SRAMs' write data (-1.3 ns)
and the DDR header outputs (``ddr1_req_hdr[38]``, -824 ps). Repair was not run on this database.

At 12.5 ohm and 0.147 fF per um (the platform's M7 figures), 170 um of M7 adds about 45 ps of
wire delay behind a strong driver, against about 170 ps on M3. The rows reach 3.7 um north of the
banks, so the ports can have their buffers there, under their pins. The next placement should put
each north port's buffer in that strip, keep repair buffers for port wires out of the channels
north of the row, and close the channels' lower layers at global routing as here. That has not
been run.
