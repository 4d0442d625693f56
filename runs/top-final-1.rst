Top final 1: finishing and GDS of top-eco-2
===========================================

The make run of top-eco-2 stopped in its finishing stage, and the GDS rule had never run on the top.
Three faults came out, each fixed in the scripts; the layout of this run was then finished by the
rules' own commands, run by hand on the ECO database in this order.

1. The filler stopped on the first LVT cell: ``[ERROR DPL-0050] No fillers found for LVTN``. The
   top's fill list held RVT fillers alone, and repair had swapped 2,809 cells to LVT and 4,786 to
   SLVT. The top now fills with every flavour, as the bank does (``flow/brodick_rmc_backend.tcl``).
2. The GDS merge stopped on ``fakeram7_64x28 has no layout``: the rule let only names that start
   with ``fakeram_`` or ``fakeregfile_`` stay empty. The kit ships no layout for the free-list SRAM
   either, and the pattern now takes ``fakeram7_`` too (``flow/backend.mk``).
3. The sign-off command's netlist reader stopped on the written netlist (``Cannot add cell
   `\clock_gate_group_0' because a signal with the same name was already created``), and once that
   was mended its equivalence check found ``core_clk_out`` driven twice with a loop through its
   buffer, and ``mig_wr_strb[8]`` the same. The clock balancing had named its buffers and their
   output nets alike, and the clock mux's output net and an internal net kept the names of ports
   that they don't reach. In the database these are distinct, but in Verilog a wire named as a port
   is that port. ``flow/brodick_rmc_tree_rename_clashes.tcl`` renames every net that shares a name
   with an instance, or with a port it does not reach, by the suffix ``_net``: 27 clock nets and
   then 2 port-named nets here, run on ``eco.odb`` with ``RENAME_ECO_DB=1``. The tree stage now
   calls it, and the clock balancing names its nets apart.

The commands, from the checkout with the fixes::

    RENAME_ECO_DB=1 LEVEL=brodick_rmc BANK_VIEWS=build/bank_views_final \
      openroad -threads 4 -no_init -no_splash -exit flow/brodick_rmc_tree_rename_clashes.tcl
    LEVEL=brodick_rmc BANK_VIEWS=build/bank_views_final \
      openroad -threads 8 -no_init -no_splash -exit flow/finish.tcl
    klayout -zz -r scripts/merge_gds.py ...   # the arguments of the brodick_rmc gds rule

Since the fill list lives in a file that every back-end stage reads, make at this commit would rebuild
the top from its tree stage; the stages up to the ECO ran with the scripts of commit 65cf331, whose
only difference in them is the fill list and the net names.

.. code-block:: text

   finish: fill placed
   finish: 1 detailed-route markers
   finish: R 32293 of 39888 logic cells (81.0%)
   finish: L 2809 of 39888 logic cells (7.0%)
   finish: SL 4786 of 39888 logic cells (12.0%)
   tns max -94365.29
   worst slack max -249.99
   worst slack min -14.30
   Design area 85850 um^2 60% utilization.
   gds: fakeram7_64x28 has no layout in the kit and stays an empty cell
   gds: wrote build/brodick_rmc/final.gds

The SLVT share is 12.0% of the logic cells, under the 35% limit. The first finishing run, before
the renaming, read -250.0 ps with a TNS of -87,503 ps on the same wires; why the second extraction
gave a larger total has not been traced. The SRAM views are typical only, so the figures are
estimates.

.. image:: brodick_rmc_final.png
   :width: 600

The finished top, drawn from ``final.def`` by ``scripts/layout_picture.py``: the four banks in a
row in the north half, the band of top logic below them, and the PLL in the south-west corner.
