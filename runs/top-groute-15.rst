Top global route 15: M7 counted on wider tracks, ref_clk buffered, leaves split
=================================================================================

Commit b042793, ``make brodick_rmc-groute THREADS=5`` from the floorplan stage, with the bank's views
of bank-signoff-7. Figures are at SS on the global routes, and the SRAM views are typical only, so
they are estimates. Three runs started together from the same scripts: this one, top-groute-16
(the trunk's column box without the scan-out retiming flops) and top-groute-17 (that and the north
pins spread).

Cause found before the run. The global router halves a layer's capacity over any macro obstruction on
the layer below when the layer's default via covers more than 0.8 of its track pitch. V7 covers
54 nm of M7's 64 nm tracks, so M7 kept 4 of its 9 tracks a gcell over the banks' M6 obstruction. A
global route of top-groute-13's clock database with no grid and no reserve showed it: across the
row at y = 200 um, 462 of 592 gcells with no signal on M7 had lost 5 tracks, and in the band none
had. The global routing stage now counts M7 on 70 nm tracks while the router sets its capacities
and puts the 64 nm tracks back at once (commit 440a35f); M7's resources rise from 2.40 to 3.11
million. A region adjustment on M7 outside the banks, tried first, raised M7's capacity instead
(9.6 million derated against 2.4 million, with 255 tracks in some gcells of the region's edge row)
and was taken out.

.. code-block:: text

   tree: ref_clk buffered at its pin
   tree: reference tree delayed by 8 BUFx2 behind its multiplexer
   tree: 3853 sinks on core_clk_out, trunk at y 94.0 um, 8 columns of 58.7 um from x 1.7 um
   groute: M7 counted on tracks 0.070 um apart for global routing
   groute: balance pass 3, registers from 721.3 to 809.6 ps, mean 749.2 ps, tap means within 19.0 ps
   tns max -159219.94          (before repair)
   worst slack max -537.85
   Design area 85321 um^2 59% utilization.
   tns max -1680.74
   wns max -383.86
   worst slack min -2.96

A report of the saved database (a session of its own, SS and FF loaded):

.. code-block:: text

   north wires 922, over 60 um below M7: 212
   trunk net trunk_ew_0 routed 220 um for 89 um of half-perimeter (and two more)
   slew violators 118
   scan_out[13] (output)                1194.96 1597.19 -402.23 (VIOLATED)
   ddr2_req_hdr[64]_reg/D               1631.59 1710.85  -79.26 (VIOLATED)
   u_bank3/scan_in[1] (remap_bank)      1442.73 1508.44  -65.71 (VIOLATED)

Before repair the worst slack is -538 ps against -1,408 ps in top-groute-13, and the TNS -159,220 ps
against -419,963 ps. After repair the worst path is ``scan_out[13]``: its retiming flop stands at
the pin, but the inverter after the flop stayed near bank 3, so the wire went out and back through
eight BUFx16f (840 ps). Fixed in commit 3a04965: the cells between each retiming flop and its port
now stand at the pin too.

Two trunk nets of level 0 and one gate tap went round on M5 (up to 220 um for 89 um): along the
trunk's row at y = 94 um the band's horizontal layers are full between x = 180 and 340 um (M4 at
10 to 12 of 12 tracks a gcell, M6 at 7 to 9 of 9, after the reserve), and the router took the
branches down the gap between the staging SRAMs. The tree is balanced after that, but the
registers' mean rose to 749 ps from 681 ps. Not fixed.
