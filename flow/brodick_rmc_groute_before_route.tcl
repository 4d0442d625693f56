# Brodick-RMC top, global routing (hook groute_before_route)

# Time the forwarded clock's budgets at each corner (flow/brodick_rmc_lib_forwarded_clock.tcl)
restate_forwarded_budgets $forwarded_clock $clock_name

# Take the tree builder's double-spacing rule off the clock nets. With it on the root net, the first global route of
# the top (top-groute-2) ended 50 passes with overflow and converged only after the rule was taken off, 97 passes
# and 2 h 34 min in all. The clock nets keep the upper layers that the stage gives them.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: double-spacing rule taken off $ndr_nets clock nets"

# Repair twice, the second round after the first round's cells are legalized, with 10 ps of setup margin for
# detailed routing and slew repaired 10% under the limit, as in the bank.
set groute_slew_margin 10
set groute_setup_margin 10
set groute_repair_rounds 2
# Repair slew once more on the final global routes, after the last round's setup and hold repair. In top-groute-25
# setup repair took the second of two wire buffers off the wire from scan_in[12] to bank 3's scan_in[0]; the BUFx16f
# left then drove 340 um, which the incremental route laid on M2, M4 and M6 with 873 ps of slew at the bank's pin, and
# no later step repaired it (the worst path, -111.7 ps). Setup repair without buffer removal left that net buffered
# but ended at -129.2 ps with a TNS of -766 ps (top-groute-26), against -111.7 and -277 ps with it.
set groute_final_slew_round 1

# Close most of M2 to M6 in the channels between banks and in the side margins, north of the row's south edge, so
# that the north ports' wires cross the row on M7. The vertical layers close wholly: with a tenth left, each gcell
# column kept one M3 and one M5 track, and 182 of the 922 north wires, those whose pins stand over the middle channel
# and the east margin, ran 170 um down them on M3 or M5 with up to 558 ps of slew at their band buffers (top-route-4).
set block [ord::get_db_block]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_boxes [$inst getBBox]
  }
}
set bank_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bank_boxes]
set strip_bottom [ord::dbu_to_microns [expr {[[lindex $bank_boxes 0] yMin] + [ord::microns_to_dbu 3.0]}]]
set strip_top [ord::dbu_to_microns [[lindex $bank_boxes 0] yMax]]
set edges [list [[$block getDieArea] xMin]]
foreach box $bank_boxes {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [[$block getDieArea] xMax]
# Each strip reaches 2 um into the banks beside it: a bank's obstruction stops 0.72 um inside its west edge and 1.08 um
# inside its east edge, and the column left open there carried 174 north wires down M3 and M5 at x = 244 um, bank 1's
# east edge, when only the channels were closed.
set reach [ord::microns_to_dbu 2.0]
set die [$block getDieArea]
foreach {left right} $edges {
  set left [expr {max([$die xMin], $left - $reach)}]
  set right [expr {min([$die xMax], $right + $reach)}]
  foreach {layer adjustment} {M2 0.9 M3 1.0 M4 0.9 M5 1.0 M6 0.9} {
    set_global_routing_region_adjustment [list [ord::dbu_to_microns $left] $strip_bottom [ord::dbu_to_microns $right] $strip_top] \
      -layer $layer -adjustment $adjustment
  }
}
puts "groute: M3 and M5 closed, M2, M4 and M6 to 10%, in the channels and side margins north of the row"

