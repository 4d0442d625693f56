Top global route 3: a taller band, and the clock's upper nets on the global routes
==================================================================================

The top was rebuilt from synthesis with the band raised from 92 to 110 um (die 499.28 x
292.40 um), on the bank's early views (written from the bank's clock stage), by ``make
build/brodick_rmc/groute.odb`` on six threads. Timing is at SS with 5% OCV, hold at SS and FF,
30 ps setup and 10 ps hold uncertainty. The SRAM views are typical only, so every figure is an
estimate. Two runs follow; the second is on the scripts of commit 32d16d4.

Run a: band of 110 um
---------------------

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - Hold (ps)
     - Remark
   * - placement (after repair)
     - -28.6
     - -34.6
     - ideal clocks
   * - clock stage, after repair
     - -46.2
     - +8.4
     - 963 hold buffers; clock-gate groups and bank pins within 82 ps of their aims; latency 276 to
       640 ps
   * - global routes, before repair
     - -448.0
     - -273.3
     - 0 overflow after 16 extra passes (about 16 minutes)

The taller band cleared the overflow of run top-cts-3 (4,995 after five passes) in 16 passes.
The timing did not hold. A diagnosis session routed the clock stage's database again and
reported it on the global routes: the core clock's latency spread from 276-640 ps to 281-979 ps.
The tree's root net ``clknet_0_core_clk_out`` ran 467 um in its guides from the root buffer in
the channel between banks 1 and 2 (246, 145 um) to five loads, and the wire ahead of
``clkbuf_1_0_0_core_clk_out`` took 285 ps at FF with the buffer. The worst hold path ran from
bank 0's ``scan_out[0]`` (clock pin at 167 ps, clock to output 204 ps at FF) to the top's
retiming flop, clocked at 643 ps. The tree builder buffers a segment only at its own distance,
and it had left its upper nets unbuffered between branch points. The run was stopped in its hold
repair.

Run b: clock nets buffered every 60 um
--------------------------------------

The tree stage now runs ``repair_clock_nets -max_wire_length 60`` after the tree (40 buffers in
24 nets).

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Remark
   * - clock stage, after repair
     - -51.4
     - -1,071
     - +8.7
     - 829 hold buffers; groups and bank pins within 26.4 ps of their aims; latency 279 to
       748 ps; 85,099 um2, 59%
   * - global routes, before repair
     - -390.1
     -
     - -164.2
     - 0 overflow after 17 extra passes
   * - round 1: slew
     -
     -
     -
     - 514 slew misses at 10% margin, 622 buffers in 483 nets
   * - round 1: setup
     - -148.1
     - -18,695 (start points)
     -
     - from -413.1; RSZ-0062, unable to repair every setup miss; worst at ``u_bank3/scan_in[2]``
       and then ``u_table_unit.state_q[0][20]``
   * - round 1: hold
     -
     -
     - -88.3
     - from -164.2; only 56 hold buffers, RSZ-0064 (hold repair stops where it would break setup)
   * - after legalizing round 1
     - -228.6
     -
     -
     - second round started
   * - round 2: slew, setup, hold
     - -177.3
     - -16,068 (start points)
     - +10.0 (with margin)
     - 161 slew buffers; setup from -228.6 with RSZ-0062, worst at ``u_bank3/scan_in[3]``; 883
       hold buffers
   * - end of the stage, incremental routes
     - -159.0
     - -14,324
     - +0.9
     - 85,587 um2, 59%; the incremental routing added no overflow; the stage took about 1 h 25 min

Reading
-------

The clock stage times the tree on placement's estimate with the M5 wire model, and the global
routes time it on the routed layers with their detours. The spread between the two is still
above 300 ps of setup and 150 ps of hold, so the top's clock needs work before detailed routing:
the tree's root and upper nets stand in the channel between banks 1 and 2, pulled there by the
registers under the ``mig_*`` pins, and the paths that fail join registers on branches that the
routes moved apart. The stage's database (``groute.odb``) is kept for the next attempt; this run did not reach
detailed routing.
