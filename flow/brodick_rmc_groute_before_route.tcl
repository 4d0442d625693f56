# Brodick-RMC top, global routing (hook groute_before_route)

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
