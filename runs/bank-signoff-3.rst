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
     - 21 of 30 over all modules (at least 26), 10 of 19 in control logic with one more proved
       equivalent (at least 70%). Eleven misses ran until the time-out (``hung``), so the
       testbench's watchdog does not end every stalled run at the bank level.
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
on this layout. A power and IR-drop run was started on it and had not ended when this record was
written. Gate-level simulation, antennas and the project checks (record, levels) were not run.
