Bank sign-off 4: checks by group on bank route 5
================================================

The sign-off command ran in groups, each with ``--only`` and a folder of its own, on the routed
bank of bank route 5 (scripts of commit 32d16d4) and its views. The RTL-based checks that ran
(equivalence, structure, crossings, size) read the bank's RTL of the same commit.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Verdict
     - Figure
   * - ``--only slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions -j 4``
     - slack
     - pass on the figures (see below)
     - setup +4.74 ps at SS, hold +9.18 ps at FF (+36.3 ps at SS, +19.1 ps at TT); shift mode
       setup +4.67 ns
   * -
     - electrical
     - pass on the figures
     - no pin over the slew, capacitance or fanout limits
   * -
     - the other six
     - pass
     - 6.5 minutes in all
   * - ``--only equiv,structure,crossings,size -j 2``
     - all four
     - pass
     - 39,983 cells after synthesis
   * - ``--only placement,macros,grid,routing,drc,lvs,antenna -j 3``
     - placement, macros, grid, routing, DRC, LVS
     - pass
     - DRC took 11.7 minutes
   * -
     - antenna
     - n/a
     - the kit has no antenna rules
   * - ``--only power,ir -j 3``
     - power, ir
     - pass
     - 46.0 mW on the workload at TT (33.9 mW in the macros, 3.3 mW clock, 0.79 mW leakage);
       static drop 0.81% on VSS (5.7 mV) and 0.70% on VDD against the bank's 1%. Estimates on the
       macros' typical views; 39 minutes.
   * - ``--only gatesim -j 2``
     - gatesim
     - pass on the figures
     - 24 of 24 runs pass on the synthesized and the final netlist (workload, latency,
       pass-through, migration, miss, ECC, credits, three resets, AXI, counterexamples), each
       from four starts; 78 minutes

The slack, electrical and gatesim checks failed only their pending-list item: signoff/pending still held
the rows ``remap_bank:slack`` and ``remap_bank:electrical``, and nothing failed under them. The
rows were taken off. Bench, coverage, mutants, gate-level simulation and the project checks
(record, levels) were not part of these groups.
