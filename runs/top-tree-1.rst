Top tree 1: tree builder buffering every 60 um (trial, branch ``tree-spacing-trial``)
======================================================================================

Commit 25e224b on branch ``tree-spacing-trial`` sets the tree builder's
``-distance_between_buffers`` to 60 um instead of 100, so that it buffers its own upper nets, and
ran the tree and clock stages of the top (``flow/tree.tcl``, ``flow/cts.tcl``, four threads) on the
scan database of main's build, in a build folder of its own. ``scripts/tree_trial_measure.tcl`` on
that branch then routed the tree stage's database globally without repair and wrote each
register's core clock arrival at SS on the routed estimate; the same script ran on main's tree
database for comparison. Both are before the clock stage balances the clock-gate groups and the
bank pins, so they show the ungated tree and the gated branches as built. Estimates: SRAM views
are typical only.

.. code-block:: text

   tree database            registers   min     mean    max    (ps, core_clk at the top's registers)
   main (65cf331 flow)      6111        519.8   649.3   860.7  setup WNS -771.7, hold -209.3
   60 um (trial)            6111        576.5   656.8   786.2  setup WNS -601.1, hold -253.3

The spread fell from 341 to 210 ps and the worst setup from -772 to -601 ps at this stage, with the
mean unchanged. The clock stage on the trial then stopped: after its fifth balancing pass,
``check_setup`` found 2,347 clock pins unclocked, every register behind a clock gate and every
lockup latch. Written out right after the balancing and read in a fresh session, the same database
had no unclocked pin, and the clock reached each gate group's buffer through its way, so the stop
came from the timer's state in the session that edited the tree, not from the netlist. The rest of
the clock stage (its repair) ran on that database in a fresh session, and the same measurement on
the global routes gave:

.. code-block:: text

   clock-stage database     registers   min     mean    max    (ps)
   main (65cf331 flow)      6111        595.0   665.5   803.3  setup WNS -721.5, TNS -202,769, hold -150.1
   60 um (trial)            6111        498.2   586.8   751.0  setup WNS -702.0, TNS -303,278, hold -84.5

After the balancing of the gate groups and bank pins the trial's spread is no narrower (253 against
208 ps), and its slope runs the other way, later in the east; setup TNS is worse. Shorter spans in
the tree builder alone do not cure the spread, so main keeps the 100 um setting. Neither tree builds
the trunk along the band that the architecture describes (top-clock-1). The clock stage's own
``check_constraints`` right after the balancing can fail in a tree that is sound; the stage would
need to read its database again before judging it.
