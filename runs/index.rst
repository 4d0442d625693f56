Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAM views, 30 ps setup and 10 ps hold uncertainty. Figures that rest on the SRAM views
are estimates. Before the clock tree, clocks are ideal and parasitics come from placement, so
routing overflow and DRC counts are not yet measured (n/a).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - bank-place-1
     - remap_bank
     - scan
     - -360.5
     - -1,189,872
     - -22.5
     - n/a
     - n/a
     - 51,504 cells, core 116.64 x 174.42 um
     - bank-place-1.rst
   * - bank-place-2
     - remap_bank
     - place
     - -16.9
     - -295
     - -22.5
     - n/a
     - n/a
     - 44,827 cells, 9,251 um2 (45%)
     - bank-place-2.rst
   * - bank-place-3
     - remap_bank
     - scan
     - -82.1
     - -835
     - not recorded
     - n/a
     - n/a
     - 44,885 cells, core 110.16 x 165.24 um, 54.2%
     - bank-place-3.rst
   * - bank-place-4
     - remap_bank
     - scan
     - +3.4 (place), -517.7 (scan)
     - 0 (place)
     - -12.8
     - n/a
     - n/a
     - 44,885 cells, 54.2%
     - bank-place-3.rst
   * - bank-place-5
     - remap_bank
     - scan
     - -6.3 (after scan)
     - -240 (after scan)
     - -12.8
     - n/a
     - n/a
     - 44,885 cells, 54.2%
     - bank-place-3.rst
   * - bank-route-1
     - remap_bank
     - route
     - +1.7 (cts), -11.6 (global route)
     - 0 (cts), -394 (global route)
     - +9.0 (cts), +4.3 (global route), at FF
     - 0
     - 0 after 7 iterations
     - 10,030 um2, 55%
     - bank-route-1.rst
   * - top-place-1
     - brodick_rmc
     - scan
     - -1016.7 (place), -1034.3 (scan)
     - -376,400 (place)
     - -22.5
     - n/a
     - n/a
     - 93,526 um2, die 525.20 x 283.58 um
     - top-place-1.rst
   * - top-place-2d
     - brodick_rmc
     - scan
     - -53.3 (place), -20.8 (scan)
     - -89 (place), -167 (scan)
     - -34.9
     - n/a
     - n/a
     - 84,346 um2, die 499.28 x 274.40 um
     - top-place-2.rst
   * - top-place-3b
     - brodick_rmc
     - scan
     - -24.7 (place), -49.8 (scan)
     - -52 (place), -215 (scan)
     - -35.4
     - n/a
     - n/a
     - 84,386 um2, 62%
     - top-place-3.rst
   * - top-cts-1
     - brodick_rmc
     - clock tree built, stopped before repair
     - not measured
     - not measured
     - not measured
     - n/a
     - n/a
     - 208 leaf buffers
     - top-cts-1.rst
   * - bank-route-2
     - remap_bank
     - global route
     - -0.4 (cts), -6.1 (global route)
     - -0.6 (cts), -33 (global route)
     - +8.1 (cts), -5.4 (global route)
     - 0
     - n/a
     - 9,756 um2, 54%
     - bank-route-2.rst
   * - top-cts-2
     - brodick_rmc
     - clock tree and repair, bank views from global routing
     - -143.9 (tree), -65.1 (repair)
     - -31,382 (tree), -1,779 (repair)
     - -198.0 (tree), -50.2 (repair)
     - n/a
     - n/a
     - 85,027 um2, 63%
     - top-cts-2.rst
   * - bank-route-3
     - remap_bank
     - detailed route, fill, SPEF, GDS, routed views
     - -11.9 (extracted)
     - -255
     - -2.2 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 9,756 um2, 54%
     - bank-route-3.rst
   * - bank-signoff-1
     - remap_bank
     - whole sign-off run, both modes
     - -11.9
     - -255
     - -2.2
     - 0
     - pass
     - die 18,802 um2
     - bank-signoff-1.rst
   * - top-groute-1
     - brodick_rmc
     - global route (logic in the band, M7 open over the banks)
     - -9.0 (scan), +1.8 (clock stage)
     - -78 (scan), 0 (clock stage)
     - +1.8 (clock stage)
     - 157,374, then 48,047 (three passes), then 0
     - n/a
     - 84,858 um2, 63%
     - top-groute-1.rst
   * - bank-signoff-2
     - remap_bank
     - whole sign-off run, both modes, bench at the bank level
     - -11.9
     - -255
     - -2.2
     - 0
     - pass
     - die 18,802 um2
     - bank-signoff-2.rst
   * - bank-eco-1
     - remap_bank
     - ECO on the routed layout (attempts 1 and 2 failed)
     - +5.2 (repair estimate)
     - 0 (repair estimate)
     - +10.0 (repair estimate)
     - 0
     - 691,740 and 1,102,543 markers (attempt 1, stopped), DRT-1231 (attempt 2)
     - +0.2% (221 hold buffers)
     - bank-eco-1.rst
   * - top-groute-2
     - brodick_rmc
     - global route on the bank's early views
     - -12.9 (clock stage), -1,527 (global routes, before repair)
     - -34 (clock stage), -488,684 (global routes)
     - +8.2 (clock stage), -612 (global routes)
     - 0 after 97 passes
     - n/a
     - 84,841 um2, 63%
     - top-groute-2.rst
   * - bank-route-4
     - remap_bank
     - route from an empty build, lockup latches; ECO stopped at 1,021 markers
     - -20.7 (global route), -29.4 (routed, flow extraction)
     - -2,097 (global route), -696 (routed)
     - +0.9 (global route), +2.5 (routed)
     - 0
     - 0 router markers (route), 1,021 (ECO, stopped)
     - 9,682 um2, 53%
     - bank-route-4.rst
   * - bank-signoff-3
     - remap_bank
     - sign-off by groups on bank-route-4 without its ECO
     - -29.4
     - -696
     - +2.5
     - 0
     - pass
     - die 18,802 um2
     - bank-signoff-3.rst
   * - top-groute-2 (clock changes)
     - brodick_rmc
     - clock stage and a five-pass global route with the mux locked and trunk buffers every 60 um
     - -301.3 (clock stage), -837.7 (global routes)
     - -150,672 (clock stage), -731,775 (global routes)
     - -50.5 (clock stage), -504.8 (global routes)
     - not cleared (five passes, congestion allowed)
     - n/a
     - 85,370 um2, 63%
     - top-groute-2.rst
   * - bank-mutants-1
     - remap_bank
     - bench and mutants only, two runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30 and 18 of 20 (from 21 and 15)
     - bank-mutants-1.rst
   * - top-cts-3
     - brodick_rmc
     - clock stage with grouped clock gates and padded ways; global route stopped after 30 passes
     - -171.4 (before repair), -40.7 (clock stage)
     - -181 (clock stage)
     - +8.6 (clock stage, 2,606 hold buffers)
     - 4,995 after five passes (diagnosis)
     - n/a
     - 85,043 um2, 63%
     - top-cts-3.rst
   * - bank-route-5
     - remap_bank
     - route and ECO (every net routed again), final, GDS and views
     - +10.3 (global route), +1.45 (routed), +4.74 (after ECO)
     - 0
     - +10.4 (global route), +7.46 (routed), +9.17 (after ECO)
     - 0
     - 0 router markers (route and ECO)
     - 9,690 um2, 53%
     - bank-route-5.rst
   * - top-groute-3a
     - brodick_rmc
     - global route with the band at 110 um, stopped in hold repair
     - -46.2 (clock stage), -448.0 (global routes, before repair)
     - n/a
     - +8.4 (clock stage), -273.3 (global routes)
     - 0 after 16 passes
     - n/a
     - 85,094 um2, 59%
     - top-groute-3.rst
   * - top-groute-3b
     - brodick_rmc
     - global route with clock nets buffered every 60 um
     - -51.4 (clock stage), -390.1 (global routes), -159.0 (after two repair rounds)
     - -1,071 (clock stage), -14,324 (global routes, after repair)
     - +8.7 (clock stage), -164.2 (global routes), +0.9 (after repair)
     - 0 after 17 passes
     - n/a
     - 85,587 um2, 59%
     - top-groute-3.rst
   * - bank-signoff-4
     - remap_bank
     - sign-off by groups on bank route 5
     - +4.7 (sign-off extraction)
     - 0
     - +9.2 (FF)
     - 0
     - pass
     - 39,983 cells after synthesis, 9,690 um2 placed
     - bank-signoff-4.rst
   * - top-groute-4
     - brodick_rmc
     - global route with every clock sink kept in the band
     - -0.5 (clock stage), -581.8 (global routes), -113.0 (after two repair rounds)
     - -0.9 (clock stage), -2,180 (global routes, after repair)
     - +9.1 (clock stage), -187.3 (global routes), +3.2 (after repair)
     - 0 after 16 passes
     - n/a
     - 85,623 um2, 59%
     - top-groute-4.rst
   * - bank-signoff-5
     - remap_bank
     - whole sign-off with a record, on bank route 5
     - +4.7 (sign-off extraction)
     - 0
     - +9.2 (FF)
     - 0
     - pass
     - 39,983 cells after synthesis, 9,690 um2 placed
     - bank-signoff-5.rst
   * - bank-mutants-2
     - remap_bank
     - bench and mutants only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30 and 18 of 20 (from 25 and 17)
     - bank-mutants-2.rst
   * - top-route-1
     - brodick_rmc
     - detailed route of top-groute-4, no ECO
     - -113.0 (global routes), -203.4 (routed, extracted)
     - -11,290 (routed, extracted)
     - -2.7 (routed, extracted)
     - 0
     - 0 router markers
     - 85,623 um2, 59%
     - top-route-1.rst
   * - top-eco-1
     - brodick_rmc
     - ECO on top-route-1, outside make (diagnosis)
     - -134.1 (after the ECO, extracted)
     - -6,887
     - -1.3
     - 0
     - 0 router markers
     - 85,649 um2, 59%
     - top-eco-1.rst
   * - top-groute-5
     - brodick_rmc
     - global route of the clock stage with the channel buffers taken out and the channels' lower layers closed (diagnosis)
     - -1,311.6 (global routes, no repair)
     - -382,049
     - -327.5
     - 74
     - not routed
     - not measured
     - top-groute-5.rst
   * - top-groute-6
     - brodick_rmc
     - global route with two repair rounds, make from the tree stage with the scan enable and test mode buffered again
     - -332.8 (global routes)
     - -9,787
     - +6.4
     - 0
     - not routed
     - 85,735 um2, 59%
     - top-groute-6.rst
   * - top-route-2
     - brodick_rmc
     - detailed route of top-groute-6, before its ECO
     - -311.6 (routed, router's extraction)
     - -32,318
     - -60.3
     - 0
     - 0 router markers
     - 85,735 um2, 59%
     - top-route-2.rst
   * - top-groute-7
     - brodick_rmc
     - global route with the north ports buffered at their pins and the channels closed (trial, not on main)
     - -250.8 (global routes, after round 2's setup repair)
     - -12,616
     - not measured (round 2's hold repair unfinished)
     - 0
     - not routed
     - not measured
     - top-groute-7.rst
   * - top-eco-2
     - brodick_rmc
     - ECO stage of the make run on top-route-2: repair, legalization and a new detailed route of every net
     - -311.6 before repair (router's extraction)
     - -32,318 before repair
     - -60.3 before repair; 1,214 hold buffers
     - 0
     - 1 router marker (M4 spacing at bank 1)
     - 85,850 um2, 60%
     - top-eco-2.rst
   * - top-final-1
     - brodick_rmc
     - finishing, extraction and GDS of top-eco-2, by the rules' commands after three fixes
     - -250.0 (sign-off rules' extraction in the flow)
     - -94,365
     - -14.3
     - 0
     - 1 router marker
     - 85,850 um2, 59.6%; SLVT 12.0%
     - top-final-1.rst
   * - top-signoff-1
     - brodick_rmc
     - sign-off by groups on top-final-1, both modes
     - -250.0 (func, SS)
     - -91,530 (func, SS)
     - -14.3 (func, FF); -480.7 (shift, SS)
     - 0
     - see record
     - 85,850 um2
     - top-signoff-1.rst
   * - top-flat-1
     - both
     - flat timing of top-final-1 with four banks of bank-route-5
     - -261.0 (func, SS)
     - -67,571 (func, SS)
     - -19.2 (func, FF); -480.7 (shift, SS)
     - n/a
     - n/a
     - 210,456 instances
     - top-flat-1.rst
   * - top-signoff-2
     - brodick_rmc
     - first whole sign-off run at the top, on top-final-1: SIGNOFF OPEN, 22 passed
     - -250.0 (func, SS)
     - -91,530 (func, SS)
     - -14.3 (func, FF); -283.6 (shift, SS)
     - 0
     - pass (300 windows); 1 router marker
     - 39,888 placed cells, 59.6%
     - top-signoff-2.rst
   * - top-signoff-3
     - brodick_rmc
     - whole sign-off run with --record at b02111a, on top-final-1: SIGNOFF OPEN, 22 passed, 7 open and pending
     - -250.0 (func, SS)
     - -91,530 (func, SS)
     - -14.3 (func, FF); -283.6 (shift, SS)
     - 0
     - pass (300 windows); 1 router marker
     - 39,888 placed cells, 59.6%
     - top-signoff-3.rst
   * - top-flat-2
     - both
     - flat timing of top-final-1, shift mode, with the hold exception at scan flops' data inputs
     - +662.0 (shift, SS)
     - 0
     - -242.7 (shift, SS); -166.3 (shift, FF)
     - n/a
     - n/a
     - 210,456 instances
     - top-flat-2.rst
   * - top-clock-1
     - brodick_rmc
     - reading of the core clock's arrivals at the top's registers by place, on top-final-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,111 top registers, 507 to 728 ps at SS
     - top-clock-1.rst
   * - top-tree-1
     - brodick_rmc
     - trial: tree builder buffering every 60 um, measured on the global routes without repair
     - -702.0 (clock stage; main -721.5)
     - -303,278 (main -202,769)
     - -84.5
     - not judged
     - n/a
     - core clock at top registers 498 to 751 ps after balancing (main 595 to 803)
     - top-tree-1.rst
   * - top-grid-1
     - brodick_rmc
     - trial: 2 um M8 and M9 at 6 um, feed points on every strap under a pad, PLL supply stacks; drop estimated at the pdn stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop VDD 1.82%, VSS 2.17%, VDDA 0.55% (from 7.69, 7.66 and 10.89%)
     - top-grid-1.rst
   * - top-cts-4
     - brodick_rmc
     - clock stage, ports buffered at their pins and pass-through placed (trial)
     - -375.7
     - -129,264
     - +10.0
     - n/a
     - n/a
     - 85,618 um2
     - top-cts-4.rst
   * - top-cts-5
     - brodick_rmc
     - clock stage with the trunk, port buffers and pass-through placement
     - -278.9
     - -477
     - -7.6
     - n/a
     - n/a
     - 85,343 um2, core clock 558 to 633 ps, port registers within -45 to +31 ps of their mean
     - top-cts-5.rst
   * - top-cts-6
     - brodick_rmc
     - clock stage with the crossbar head register, port reset synchronizers and the derived grid
     - -51.5
     - -88
     - +8.2
     - n/a
     - n/a
     - 85,301 um2, 24,461 cells after synthesis, port registers within -50.9 to +36.7 ps of their mean
     - top-cts-6.rst
   * - top-groute-8
     - brodick_rmc
     - global route of top-cts-6, stopped with congestion
     - n/a
     - n/a
     - n/a
     - 36,637 after 50 extra passes, all over bank 3's east half and the east margin
     - n/a
     - 85,301 um2
     - top-groute-8.rst
   * - top-cts-7
     - brodick_rmc
     - clock stage with the pass-through under its pins and chains starting in the core domain
     - -13.4
     - -49
     - +4.4
     - n/a
     - n/a
     - 84,989 um2, core clock 544 to 589 ps, port registers within -20.8 to +23.7 ps of their mean
     - top-cts-7.rst
   * - top-groute-9
     - brodick_rmc
     - global route of top-cts-7 with two repair rounds
     - -289.0 (-505.4 before repair)
     - -69,502 (-101,307 before repair)
     - -8.6 (-120.1 before repair)
     - 0 after 17 extra passes
     - n/a
     - 85,436 um2; trunk spans on M4 read up to 138 ps each
     - top-groute-9.rst
   * - top-groute-10
     - brodick_rmc
     - trial: every clock net on M5 to M7, global route only
     - n/a
     - n/a
     - n/a
     - 24 on M6 at one spot after 50 extra passes
     - n/a
     - not taken
     - top-groute-10.rst
   * - bank-signoff-7
     - remap_bank
     - whole sign-off run on the bank rebuilt from synthesis, SIGNOFF PASS (29 checks)
     - +4.7
     - 0
     - +9.2
     - n/a
     - 0
     - 18,802.4 um2 die, 39,983 cells, 0.81% IR drop; views equal to bank-route-5's
     - bank-signoff-7.rst
   * - bank-route-6
     - remap_bank
     - route, mended RTL; the ECO's reroute unfinished
     - -0.3
     - -0.6
     - +0.7
     - 0
     - 0 markers
     - 40,361 cells after synthesis, 9,675 um2 (53%)
     - bank-route-6.rst
   * - bank-eco-2
     - remap_bank
     - ECO routing only the touched nets, finish and views of bank-route-6
     - +6.6
     - 0
     - +10.0
     - 0
     - 0 markers
     - 43 cells new, resized or moved; 3 h 20 min of detailed routing; 9,678 um2 (53%)
     - bank-eco-2.rst
   * - bank-signoff-8
     - remap_bank
     - whole sign-off run on the mended bank, SIGNOFF PASS (28 checks), --record
     - +6.6
     - 0
     - +10.0
     - n/a
     - 0
     - 18,802.4 um2 die, 40,355 cells, 0.81% IR drop; mutants 27 of 30 and 17 of 20
     - bank-signoff-8.rst
   * - top-groute-11
     - brodick_rmc
     - trunk row clear of the SRAMs, band buffers under their pins; stopped in the first hold repair
     - -908.7 before repair
     - -221,946 before repair
     - -120.6 before repair, 1,591 endpoints
     - 0
     - n/a
     - clock stage: 84,989 um2, registers 546 to 591 ps; global routes: registers 610 to 793 ps
     - top-groute-11.rst
   * - top-groute-12
     - brodick_rmc
     - global route of top-groute-11's clock stage with the taps and ways balanced again and two repair rounds
     - -179.9 (-907.8 before repair)
     - -5,324 (-249,673 before repair)
     - -38.3 (-46.8 before repair)
     - 0
     - n/a
     - 85,305 um2; registers 764 to 834 ps after the balancing, 689 to 834 ps after repair
     - top-groute-12.rst
   * - top-groute-13
     - brodick_rmc
     - global route from the scan stage, tree cells locked for repair, top chains ending by their pins
     - -292.4 (-1,408.4 before repair)
     - -1,671 (-419,963 before repair)
     - +10.0 (-34.1 before repair)
     - 0
     - n/a
     - 85,378 um2; registers 659 to 709 ps after the balancing
     - top-groute-13.rst
   * - top-route-3
     - brodick_rmc
     - detailed route and ECO of top-groute-13
     - -159.9 (router's extraction, before the ECO)
     - -4,742
     - +0.1
     - n/a
     - 1 marker (M6 short at bank 0's edge)
     - 85,378 um2
     - top-route-3.rst
   * - top-groute-14
     - brodick_rmc
     - global route with north pins spread and retiming flops at their pins; stopped in repair
     - -1,401.3 before repair
     - -522,770 before repair
     - -61.5 before repair
     - 0
     - n/a
     - registers 997 to 1,049 ps after the balancing; two trunk nets detoured 180 um on M5
     - top-groute-14.rst
   * - top-signoff-4
     - brodick_rmc
     - whole sign-off run on the finished layout of top-route-3
     - -163.3 (SS), output -86.6
     - -997
     - -9.1 (functional, SS), -6.1 (shift, FF)
     - n/a
     - 1 marker (router)
     - 85,390 um2; 418 pins over the slew limit
     - top-signoff-4.rst
   * - top-groute-15
     - brodick_rmc
     - global route with M7 counted on 70 nm tracks, ref_clk buffered, clock leaves split
     - -383.9 (-537.9 before repair)
     - -1,681 (-159,220 before repair)
     - -3.0
     - 0
     - n/a
     - 85,321 um2; registers 721 to 810 ps after the balancing; 212 of 922 north wires below M7
     - top-groute-15.rst
   * - top-groute-16
     - brodick_rmc
     - as top-groute-15, trunk columns without the retiming flops; stopped in repair
     - -374.0 before repair
     - -124,299 before repair
     - -84.1 before repair
     - 0
     - n/a
     - registers 737 to 832 ps after the balancing
     - top-groute-16.rst
   * - top-groute-17
     - brodick_rmc
     - as top-groute-16, north pins spread
     - -378.3 (-600.4 before repair)
     - -1,188 (-325,288 before repair)
     - +10.1
     - 0
     - n/a
     - 85,391 um2; registers 771 to 813 ps after the balancing; 182 of 922 north wires below M7
     - top-groute-17.rst
   * - top-groute-18
     - brodick_rmc
     - as top-groute-17, scan-out cells at their pins, AXI and reference delay lines
     - -104.8 (-737.5 before repair)
     - -256 (-216,322 before repair)
     - +10.1
     - 0
     - n/a
     - 85,498 um2; registers 823 to 905 ps; in shift the three trees within 18 ps
     - top-groute-18.rst
   * - top-route-4
     - brodick_rmc
     - detailed route, ECO and finishing of top-groute-17
     - -287.3 (finishing extraction; -291.2 router's)
     - -5,349
     - -1.4
     - n/a
     - 0 markers
     - 161 pins over the slew limit at sign-off
     - top-route-4.rst
   * - top-signoff-5
     - brodick_rmc
     - whole sign-off run on the finished layout of top-route-4
     - -128.6 (SS), output -288.1
     - -4,282
     - -2.3 (functional, FF), -13.0 (shift, FF)
     - n/a
     - 0 (routing passes but for its stale pending row)
     - IR 1.63% VDD, 1.55% VSS, 0.55% VDDA; SIGNOFF FAIL, 25 passed
     - top-signoff-5.rst
   * - top-groute-19
     - brodick_rmc
     - as top-groute-18, channels closed to M3 and M5; stopped by a crash in the delay lines' sizing
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - registers 669 to 736 ps after the balancing
     - top-groute-19.rst
   * - top-groute-20
     - brodick_rmc
     - groute, mended RTL and port budgets against the pins, on the bank's clock-stage views
     - -67.1
     - -679
     - +10.0
     - 0
     - n/a
     - 26,580 cells after synthesis, 85,651 um2; registers 716 to 769 ps
     - top-groute-20.rst
   * - top-groute-21
     - brodick_rmc
     - groute, RTL of 7e2879e, delay lines on the multiplexers' scan inputs, on the bank's clock-stage views
     - -89.9
     - n/a
     - +10.0
     - not read
     - n/a
     - scan clock at the AXI and reference registers -12.0 and -1.5 ps from the core's
     - top-groute-21.rst
   * - top-groute-22
     - brodick_rmc
     - groute, RTL of 7e2879e, output budgets widened by the forwarded clock's spread, on the bank's clock-stage views
     - -66.3
     - -922
     - +10.1
     - not read
     - n/a
     - ports met (worst +31.0 ps, DDR); shift hold -21.8 ps at SS; 1,126 clock-stage hold buffers
     - top-groute-22.rst
   * - top-groute-23
     - brodick_rmc
     - groute, mended RTL and constraints, delay lines sized on a timed design, on the bank's clock-stage views
     - -85.5
     - -773
     - +6.9
     - 0
     - n/a
     - 26,580 cells after synthesis; registers 725 to 770 ps, core_clk_out -1.5 ps from its aim
     - top-groute-23.rst
   * - top-route-5
     - brodick_rmc
     - detailed route of top-groute-23, on the bank's clock-stage views
     - -129.3 (routing stage's extraction, before the ECO)
     - not judged
     - not judged
     - 0
     - 0 markers
     - 2 h 05 min on 12 threads, 943,636 um of wire, peak 27.7 GB
     - top-route-5.rst
   * - top-eco-3
     - brodick_rmc
     - ECO repair on top-route-5 with the held nets of bank-eco-3; routing stopped in its first pass
     - -112.0 (repair's own)
     - -1,010 (endpoints)
     - +10.0 (repair's own)
     - n/a
     - 5,956 markers at 70% of pass 0, stopped
     - 578 new cells, 854 instances changed
     - top-eco-3.rst
   * - bank-eco-3
     - remap_bank
     - ECO holding the untouched nets as special wires; not finished, stage put back
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 shorts against held wires; DRT-0218 on released nets
     - 40 nets rerouted in 14 min with no marker in a test
     - bank-eco-3.rst
   * - top-eco-4
     - brodick_rmc
     - ECO repair and routing on top-route-5, every try in one session; stopped, not converging
     - -112.0 (repair's own)
     - -1,010 (endpoints)
     - +10.0 (repair's own)
     - n/a
     - 18,117 markers after pass 7 of the third try, stopped
     - 578 new cells, 854 instances changed; each try started from the last one's markers
     - top-eco-4.rst
   * - top-groute-24
     - brodick_rmc
     - groute, the offers registered a second time, on the bank's clock-stage views
     - -58.8
     - -175
     - +10.0
     - 0
     - n/a
     - 26,825 cells after synthesis; registers 635 to 719 ps, core_clk_out -27.2 ps from its aim
     - top-groute-24.rst
   * - top-route-6
     - brodick_rmc
     - detailed route of top-groute-24, on the bank's clock-stage views
     - not read
     - not read
     - not read
     - 0
     - 0 markers
     - 2 h 16 min on 12 threads, 918,347 um of wire, peak 28.6 GB
     - top-route-6.rst
   * - bank-route-7
     - remap_bank
     - synthesis to finish and views, rebuilt on ten threads with bank-route-6's inputs
     - +6.6
     - 0
     - +10.0
     - 0
     - 0 markers
     - every figure equal to bank-route-6 and bank-eco-2; route 1 h 19 min, ECO routing 58 min
     - bank-route-7.rst
   * - top-trunk-1
     - brodick_rmc
     - clock stage with the scripted core clock trunk, on the cached scan database
     - -7.9 (main's flow on the same database -1.7)
     - -10.8 (main -1.7)
     - +7.9 (main +9.1)
     - n/a
     - n/a
     - core clock at top registers 504 to 580 ps (main 506 to 620), 85,052 um2
     - top-trunk-1.rst
   * - bank-signoff-6
     - remap_bank
     - whole sign-off with a record, on bank route 5: SIGNOFF PASS
     - +4.7 (sign-off extraction)
     - 0
     - +9.2 (FF)
     - 0
     - pass
     - 39,983 cells after synthesis, 9,690 um2 placed
     - bank-signoff-6.rst
   * - top-groute-25
     - brodick_rmc
     - groute, synchronizer-ordered stitching, on the bank's clock-stage views, fourteen threads
     - -111.7
     - -277
     - +2.8
     - 0
     - n/a
     - worst paths from scan_in into bank 3 (a 873.6 ps slew on the last wire); registers 656 to 731 ps
     - top-groute-25.rst
   * - top-route-7
     - brodick_rmc
     - detailed route of top-groute-25, on the bank's clock-stage views
     - -291.4 (routing stage's extraction, before the ECO's budgets and repair)
     - -78,010
     - -197.8
     - 0
     - 0 markers
     - 1 h 42 min on 14 threads, 921,515 um of wire, peak 28.9 GB
     - top-route-7.rst
   * - bank-signoff-9
     - remap_bank
     - whole sign-off with a record at commit 9ded307, on bank-route-7's layout: SIGNOFF PASS
     - +6.6 (sign-off extraction)
     - 0
     - +10.0 (FF)
     - 0
     - pass
     - every recorded figure equal to bank-signoff-8's; control survivors 92, 105, 110
     - bank-signoff-9.rst
   * - top-eco-5
     - brodick_rmc
     - ECO on top-route-7 against the routed bank's views: repair, then routing tries that kept the untouched nets' wires
     - -29.4 (repair's own, 3 endpoints)
     - -58 (endpoints after repair)
     - +10.0 (FF)
     - 0
     - not routed: DRT-1231 in tries 1 and 2
     - 988 new cells, 829 hold buffers; the routing step now routes the whole layout again
     - top-eco-5.rst
   * - bank-route-8
     - remap_bank
     - bank rebuilt from synthesis to GDS on eleven threads, inputs of 9ded307
     - +6.6 (finish)
     - 0
     - +10.0 (FF)
     - 0
     - 0 markers
     - every figure equal to bank-route-7's; GDS of the same size
     - bank-route-8.rst
   * - top-groute-26
     - brodick_rmc
     - top rebuilt to groute (repeating top-groute-25), then groute without buffer removal
     - -129.2
     - -766
     - +9.8
     - 0
     - n/a
     - the rebuild repeated top-groute-25's -111.7 ps; without buffer removal worse
     - top-groute-26.rst
   * - top-groute-27
     - brodick_rmc
     - groute with a last slew round, on the bank's clock-stage views
     - -62.2
     - -228
     - +2.8
     - 0
     - n/a
     - scan_in into bank 3 still worst; not routed in detail
     - top-groute-27.rst

Figures by target before the closure pass
-----------------------------------------

The README gave this summary at commit 7087314, before the core clock trunk, the port buffers, the
crossbar head register and the derived grid. It is kept here as the run history.

The design is not signed off. The RTL is frozen: the last change gave copy reads a request
register of their own and host headers every fourth DDR port credit (review case C6), and later
changes need a reason from a report, a review case or a failing test. The testbench, the protocol
models, the scan shift simulation and the four-state reset simulation run, and line and branch
coverage reach 98.5% and 97.7% in CI.

The bank is signed off at its own level. A whole run with --record on the layout of bank-route-5
(bank-signoff-6, at commit 5e5ac0b) ended SIGNOFF PASS: setup +4.7 ps at SS and hold +9.2 ps at
FF on the sign-off extraction, DRC, LVS, equivalence with the synthesized netlist and the RTL,
crossings, gate-level simulation on both netlists, 46.0 mW with 0.81% of IR drop, 99.5% of lines
and 98.4% of branches covered, and 26 of 30 and 18 of 20 mutants caught.

The top has routed GDS from its second make run. Its ECO stage (top-eco-2) repaired slew, setup
and hold on the router's extraction and routed every net again, ending with one router marker (an
M4 spacing at the edge of bank 1). The finishing stage first stopped on its RVT-only fill list, the
GDS merge on the free-list SRAM's missing layout, and the sign-off command's netlist reader on nets
named like instances and ports; each is fixed in the scripts, and the layout was finished by the
rules' commands run by hand (top-final-1). A whole sign-off run with --record on it
(top-signoff-3, at commit b02111a) ended SIGNOFF OPEN: 22 checks passed (lock, design, size, equivalence with the
synthesized netlist and with the RTL, structure, crossings, bench, coverage, mutants, gate-level
simulation on both netlists, placement, grid, macros, power, DRC on the 300 windows that the
command draws, LVS, corners, parasitics, the constraint check sdc, levels and the goals), and
the seven that failed are all on signoff/pending: slack, clocks, electrical, constrained,
exceptions, routing and IR drop. Functional setup misses by 250 ps at SS, shift-mode hold by
283.6 ps at the AXI read outputs, the DDR header outputs reach their pins with up to 1,171 ps
of slew, 71 ports have no buffer, the router's last marker stands, and the static drop is 7.7% on
VDD and VSS and 10.9% on VDDA against 2%. Flat timing across both levels reads -261 ps of setup
at SS and -19 ps of hold at FF in functional mode (top-flat-1) and -243 ps of hold in shift
(top-flat-2); the bank's registers see the core clock 33 to 110 ps before the top's, and the top's
own registers see it from 507 to 728 ps, later in the west of the band than in the east
(top-clock-1).

The north ports are the main open problem of the layout. Their wires reach the band down the 10 um
channels between banks on M2 to M6, rather than over the banks on M7, because repair puts their
buffers in the channels. With those buffers taken out and the channels' lower layers closed, global
routing carried the north traffic on M7 (top-groute-5). A trial that buffers each north port at its
pin and in the band (top-groute-7, commit 5f163e7 on branch north-port-buffers) kept the channels
free and routed with no overflow, but ended the second repair round at -251 ps against -171 ps
without it, with the pass-through inputs worst, so it stays off main.

.. code-block:: text

   | Target | Limit | Measured | Run | Commit |
   |---|---|---|---|---|
   | Hit requests per cycle (workload run) | at least 1.99 | 1.998 | `signoff run --only bench`, CI in a clean clone | 5bad8b2 |
   | Hit latency without contention | at most 9 cycles | 8 | `signoff run --only bench`, CI in a clean clone | 5bad8b2 |
   | Pass-through | exactly 2 cycles | 2 | `signoff run --only bench`, CI in a clean clone | 5bad8b2 |
   | Mutants over all modules (top's draw) | at least 26 of 30 | 29 | `signoff run --only mutants`, CI in a clean clone | 5bad8b2 |
   | Mutants in control logic (top's draw) | at least 14 of 20 | 17 | `signoff run --only mutants`, CI in a clean clone | 5bad8b2 |
   | Line and branch coverage | at least 90% each | 98.5% of lines, 97.7% of branches | `make ci-coverage`, CI in a clean clone | 5bad8b2 |
   | Mutants, bank's own draw | at least 85% and 70% | 26 of 30, 18 of 20 (from 21 and 15) | bank-mutants-1 | 8db3448 |
   | Bank cells after synthesis | planned 24,000 (ceiling 48,000) | 39,983 | bank-signoff-4 | 32d16d4 |
   | Bank setup at SS, sign-off extraction (estimate) | slack not negative | +4.7 ps | bank-signoff-4 | 32d16d4 |
   | Bank hold, sign-off extraction (estimate) | slack not negative | +9.2 ps (FF) | bank-signoff-4 | 32d16d4 |
   | Bank slew and capacitance, sign-off extraction | at most 320 ps | no pin over | bank-signoff-4 | 32d16d4 |
   | Bank DRC, LVS, routing, equivalence, structure, crossings, placement, grid, macros, clocks, constraints | pass | pass | bank-signoff-4 | 32d16d4 |
   | Bank gate-level simulation, synthesized and final netlists | every run | 24 of 24 | bank-signoff-4 | 32d16d4 |
   | Bank routing and ECO | no violation | 0 router markers after the route and after the ECO | bank-route-5 | 32d16d4 |
   | Bank SLVT share | at most 35% of cells | 1.0% (RVT 91.6%, LVT 7.3%) | bank-route-5 | 32d16d4 |
   | Bank power and static IR drop (estimate) | IR drop at most 1% (bank's share) | 46.0 mW, 0.81% on VSS (5.7 mV), 0.70% on VDD | bank-signoff-4 | 32d16d4 |
   | Bank mutants, whole run | at least 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | bank-signoff-6 | 5e5ac0b |
   | Bank mutants, bench and mutants only | at least 85% and 70% | 26 of 30 (86.7%), 18 of 20 | bank-mutants-2 | 503640a |
   | Bank line and branch coverage, whole run | at least 90% each | 99.5% and 98.4% | bank-signoff-6 | 5e5ac0b |
   | Bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | bank-signoff-6 | 5e5ac0b |
   | Top setup and hold after the clock stage (estimate) | slack not negative | WNS -0.5 ps, hold +9.1 ps | top-groute-4 | a5b8a8d |
   | Top global routing | no overflow | 0 after 16 passes | top-groute-4 | a5b8a8d |
   | Top setup and hold on the global routes (estimate) | slack not negative | -581.8 and -187.3 ps before repair; -113.0 ps setup (TNS -2,180 ps) and +3.2 ps hold after two repair rounds | top-groute-4 | a5b8a8d |
   | Top detailed routing | no violation | 0 router markers in 51 minutes | top-route-1 | a5b8a8d |
   | Top setup and hold, routed, router's extraction (estimate) | slack not negative | -203.4 ps setup (TNS -11,290 ps), -2.7 ps hold; 331 pins over 320 ps of slew | top-route-1 | a5b8a8d |
   | Channels between banks | at most 12 um | 10.03 um | top-place-2d | c8829bb |
   | Scan shift through every chain | every chain | 4 of 4 (bank, in CI), 20 of 20 (top, with 96 lockup latches) | `make scan-sim-*` | 150fd61 |
   | No unknown control output after reset | every control output | 19 of 19 | `make xstate-sim`, CI in a clean clone | 8db3448 |
   | Top setup and hold after an ECO run by hand, extracted (estimate) | slack not negative | -134.1 ps setup (TNS -6,887 ps), -1.3 ps hold; 256 slew misses | top-eco-1 | c540bdb |
   | Top setup and hold on the global routes, second make run (estimate) | slack not negative | -332.8 ps setup (TNS -9,787 ps), +6.4 ps hold after two repair rounds; 0 overflow after 25 passes | top-groute-6 | 65cf331 |
   | Top setup and hold, second routing, router's extraction (estimate) | slack not negative | -311.6 ps setup (TNS -32,318 ps), -60.3 ps hold; 314 slew and capacitance misses; 0 router markers | top-route-2 | 65cf331 |
   | Top ECO, make run (estimate) | no router marker | 1 marker (M4 spacing at bank 1) after 64 iterations, 1,361 new cells | top-eco-2 | 65cf331 |
   | Top setup and hold, finishing extraction (estimate) | slack not negative | -250.0 ps setup (TNS -94,365 ps), -14.3 ps hold | top-final-1 | a1b6be1 |
   | Top SLVT share, utilization, channels, PLL keep-out, VDDA (own check) | at most 35%; 12 um; pass | 12.0%; 59.6%; 10.03 um; pass | top-final-1 | a1b6be1 |
   | Top setup at sign-off, functional mode (estimate) | slack not negative | -250.0 ps at SS (1,312 endpoints, 91.5 ns in all), -74.2 ps at TT, -25.3 ps at FF | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top hold at sign-off (estimate) | slack not negative | -14.3 ps at FF (functional), -480.7 ps at SS (shift, 172 endpoints) | top-signoff-1 | a1b6be1 |
   | Top hold in shift at sign-off, with the hold exception at scan flops' data inputs (estimate) | slack not negative | output hold -283.6 ps at SS (42 AXI read outputs), hold -129.3 ps (8 endpoints, scan enable and one from `rst_n`), removal -198.1 ps at the core reset synchronizer | top-signoff-3 | b02111a |
   | Top slew and port buffers at sign-off | at most 320 ps; a buffer at each port | 243 pins over at SS, worst 1,171 ps; 71 ports unbuffered | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top port registers' clock arrival | within 50 ps of the mean | 115.8 ps at SS | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top equivalence, RTL, structure, crossings, LVS, corners, parasitics, sdc, levels | pass | pass | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top constrained, exceptions | pass | lock synchronizer unconstrained (timed in a trial with the lock arc now on main); one scan input unbounded; 2 of 21 exceptions match no path (2 of 23 with the lock arc) | top-signoff-1 | a1b6be1 |
   | Top placement, grid, macros, power, DRC (300 windows), LVS | pass | pass | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top routing rules | no violation | 1 M4 spacing marker at bank 1 | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top power at the workload (estimate) | reported | 219.5 mW, of which 205.4 mW in the banks, SRAMs and PLL | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top static IR drop at the bump feed points (estimate) | at most 2% | 7.7% VDD, 7.7% VSS, 10.9% VDDA | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top gate-level simulation, synthesized and final netlists | every run | 24 of 24 (6,453 s by groups; 929 s in the whole run) | top-signoff-1, top-signoff-3 | a1b6be1, b02111a |
   | Top whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 22 checks passed; slack, clocks, electrical, constrained, exceptions, routing and IR drop open, each on the pending list | top-signoff-3 | b02111a |
   | Top constrained, whole run | pass | the scan input of `axi_rresp[1]_reg` has no bound from `core_clk`; 2 of 24 exceptions match no path | top-signoff-3 | b02111a |
   | Flat timing, both levels (estimate) | slack not negative | setup -261.0 ps (func, SS), hold -19.2 ps (func, FF), hold -480.7 ps (shift, SS) | top-flat-1 | a1b6be1 |
   | Flat timing in shift, with the hold exception at scan flops' data inputs (estimate) | slack not negative | hold -242.7 ps at SS (53 endpoints), -166.3 ps at FF (60 endpoints, before the exception was limited to paths from registers) | top-flat-2 | b02111a, d6cc9a5 |
   | Core clock at the top's registers, finished layout (estimate) | reported; port registers within 50 ps of their mean | 507 to 728 ps at SS, later in the west of the band | top-clock-1 | 853b711 |
   | Proof that scan flops with scan enable high ignore their data input | every SDFH cell of the kit | 36 of 36 | `make scan-data-proof`, CI in a clean clone | 5bad8b2 |


The bank is almost twice the planned size. Its flops sit mostly in the hold buffer, the bank queue
and the miss entries, which hold full headers, and the hot list at the accepted minimum of 8
entries is about 6,000 cells. The die grows with it, and with the taller band, to 499.28 x 292.40 um against the planned
410 x 240. Bank figures come from the layout that make remap_bank-views built with the scripts of
commit 32d16d4 (bank-route-5); no bank input has changed since. The top's figures come from the
scripts of commits a5b8a8d (top-groute-4, top-route-1, top-eco-1) and 65cf331 (top-groute-5,
top-groute-6, top-route-2, top-eco-2), on the routed bank's views; the first GDS was finished with
the fixes of commit 25e689a (top-final-1) and signed off by groups, and timed flat, with the
configuration and constraints of commit a1b6be1 (top-signoff-1, top-flat-1). Main has since taken
the PLL lock commits, whose effect on that layout the trial in top-signoff-1 gives. The whole run
top-signoff-3 judged the same layout with the constraints, bench and configuration of commit b02111a.
Figures that rest on the SRAMs' typical-only views are estimates.

Changes between top-signoff-3 and top-signoff-5
-----------------------------------------------

- The crossbar's arbiters start from a head request register in each bank FIFO, each DDR reset
  leaves its own synchronizer with no gate after it, and host ready is gated by a synchronizer of
  its own (review rows X1 to X7 in the design review). The testbench passes every run at seeds 1 to
  8 from a random start and seed 1 from all ones (`make bench-seeds`, 108 of 108), with hit rate,
  latency and pass-through unchanged.
- The core clock runs from the clock multiplexer through a scripted trunk of 32 buffers to eight
  taps along the band, with the tree builder run only below them (top-trunk-1, review rows K1 to
  K7). The trunk's row keeps 6 um from the band's macros: along the staging SRAMs' edge its spans
  went round them (top-groute-11). At the clock stage the registers see the core clock from 546 to
  591 ps and the port registers lie within -14.6 and +29.8 ps of their mean (top-groute-11).
- The tree stage balances on placement parasitics, which model every clock wire on M5. On the
  global routes the registers then spread from 610 to 793 ps and bank 3's clock came 110 ps after
  the others (top-groute-11), so the global routing stage pads the taps and the clock ways again on
  the global routes before repair. The registers then see it from 764 to 834 ps with the taps'
  means within 23.3 ps and each bank within 7 ps of its aim; the repair rounds that follow moved it
  again, to 689 to 834 ps, by rerouting tree nets (top-groute-12).
- Every port meets the logic through a buffer at its pin. The north ports cross the bank row on M7
  between a pin buffer and a band buffer that stands straight below the pin, and the pass-through's
  stages stand at their own pins. With the band buffer at the port's loads or driver, a long wire
  took 346 um of M3 up a channel and 656 ps (top-groute-9).
- The grid is derived in the specification: 2 um M8 and M9 straps at 6 um, M7 at 9 um over the
  banks, M5 straps over the SRAMs, and VDDA and the PLL's VSS in stacks of their own. The estimate
  at the grid stage gives 1.63% on VDD, 1.54% on VSS and 0.55% on VDDA against 2% (top-grid-1),
  from 7.7%, 7.7% and 10.9% at sign-off.
- The shift constraints state what the tester holds (the resets and functional inputs) and reads
  (the scan outputs), as the interface document does, and the functional constraints drop the two
  exceptions that matched nothing.
- The global routing stage locks every cell that drives a clock net once it has balanced the taps
  again, so that the repair rounds leave the tree as balanced: registers 659 to 709 ps on the global
  routes (top-groute-13). The scan script ends each of the top's loop-ordered chains on the branch
  that holds its last flop, by its pin. Setup reads -292.4 ps with a TNS of -1,671 ps on the global
  routes, with hold met; routed and extracted by the router, -159.9 ps and -4,742 ps; after the ECO,
  at the finishing stage's extraction, -163.5 ps, TNS -1,183 ps and hold -10.3 ps, with one router
  marker (top-route-3). The worst paths are the scan inputs into banks 2 and 3, the pass-through's
  inputs and the north outputs, whose wires run round the banks on M2 to M5 instead of crossing them
  on M7 (250 of 435 on the global routes).
- The north wires ran round the banks below M7 because the global router took M7 for a transition
  layer (V7 covers 54 nm of its 64 nm tracks) and halved its capacity over the banks' M6
  obstruction, to 4 of 9 tracks a gcell. The global routing stage and the ECO's global route now
  count M7 on 70 nm tracks while the router sets its capacities, and put the 64 nm tracks back at
  once (top-groute-15). With the north pins spread over their ranges again, the TNS after repair on
  the global routes fell to -1,188 ps with hold met (top-groute-17).
- `ref_clk` meets a buffer at its pin; clock leaves whose registers stand in groups far apart give
  each far group a buffer of its own; the cells between each scan-out retiming flop and its port
  stand at the pin with the flop (the inverter after it had stayed near its bank, -402 ps).
- In shift the scan clock reaches all three trees through their multiplexers. The AXI and reference
  trees now start with BUFx2 delay lines, sized on the global routes to the core tree's insertion,
  and on the global routes of top-groute-18 the core, AXI and reference registers take the scan
  clock within 18 ps (the reference registers were 545 ps from the mean in top-signoff-4).
- On the global routes of top-groute-18 setup reads -104.8 ps (TNS -256 ps) with hold met, from
  -292.4 ps (TNS -1,671 ps) in top-groute-13. The trunk's level-0 branches go round the gap between
  the staging SRAMs, since the band's horizontal layers are full along the trunk's row between
  x = 180 and 340 um, and the registers' mean has risen to 871 ps; that is not fixed.
- The crossings check passes on the layout of top-route-3 with the held functional inputs listed
  for shift (row removed). The pin plan now counts among the floorplan and placement stages'
  inputs, which had stood when it changed.
- Global routing converges with no overflow (top-groute-9 to top-groute-18).
