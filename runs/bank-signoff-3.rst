Bank sign-off 3: checks by group on bank route 4
================================================

The sign-off command ran in groups, each with ``--only`` and a folder of its own, since a whole run
took four hours last time. The RTL-based checks ran on the RTL of commit 29b3ae8, which is the
bank's RTL of this commit. The others ran on the routed bank of bank route 4 without its ECO
(scripts of commit 20b37d3).

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Verdict
     - Figure or cause
   * - ``--only bench,coverage,mutants -j 2``
     - bench, coverage
     - pass
     - 15 of 15 bench items and coverage pass now that each run gets the reference period. The
       runs took 59 and 84 minutes.
   * -
     - mutants
     - fail
     - 21 of 30 over all modules (at least 26) and 15 of 20 in control logic (at least 14).
       Eleven of the catches were runs that the command stopped at its time limit (``hung``),
       since the bench's own watchdog waited longer. Bank mutants 1 gives the new bench's
       figures.
   * - ``--only slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions -j 4``
     - slack
     - open
     - setup -29.4 ps at SS in functional mode, 95 of 15,188 endpoints, 696 ps in all, worst
       from ``u_watch.list_count[5]_reg`` to ``out_hdr[3]_reg``. Hold +2.5 ps.
   * -
     - electrical
     - open
     - 94 pins over the 320 ps slew limit at SS in both modes, worst 343.5 ps
   * -
     - the other six
     - pass
     - 7 minutes in all
   * - ``--only equiv,structure,crossings,size -j 2``
     - all four
     - pass
     - the lockup latches pass structure under their ``[[allow]]`` entry
   * - ``--only placement,macros,grid,routing,drc,lvs -j 3``
     - placement, macros, grid, routing, LVS
     - pass
     -
   * -
     - drc
     - pass
     - 12 minutes

The flow's extraction and sign-off's agreed on setup to the picosecond (-29.4 ps, TNS -696 ps)
on this layout. ``--only power,ir -j 3`` then passed in 30 minutes: 46.0 mW on the workload
(33.9 mW in the macros, 3.3 mW in the clock, 0.79 mW leakage) and a static drop of 0.81% on VSS
and 0.70% on VDD against the bank's 1%, both estimates on the macros' typical views.
Gate-level simulation, antennas and the project checks (record, levels) were not run.
