# Global routing

set corners {ss ff}
source [file dirname [info script]]/corners.tcl
puts "groute: $level"
read_db $out_dir/cts.odb

# Set wire models, layers and cell choice
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set groute_top [expr {[info exists groute_max_layer] ? $groute_max_layer : $max_routing_layer}]
set_routing_layers -signal $min_routing_layer-$groute_top -clock $clock_min_layer-$groute_top
set_dont_use $dont_use_cells

# Read the constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
check_constraints

# Reserve part of each layer's tracks for detailed routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

run_hook groute_before_route

# Route every net
pin_access
run_hook groute_before_global_route
global_route -congestion_report_file $out_dir/groute_congestion.rpt -verbose
puts "groute: global_route done"
run_hook groute_after_route

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance, then setup and hold, on the routed estimate, and legalize the new cells.
# Each level may ask for margins here: sign-off's extraction can read more slew than this estimate on long nets,
# and detailed routing can cost setup.
set slew_margin [expr {[info exists groute_slew_margin] ? $groute_slew_margin : 0}]
set setup_margin [expr {[info exists groute_setup_margin] ? $groute_setup_margin : 0}]
set repair_rounds [expr {[info exists groute_repair_rounds] ? $groute_repair_rounds : 1}]
# A level may give setup repair more options, and ask for a last round that repairs slew alone on the final routes
set setup_repair_args [expr {[info exists groute_setup_repair_args] ? $groute_setup_repair_args : {}}]
set final_slew_round [expr {[info exists groute_final_slew_round] ? $groute_final_slew_round : 0}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  if {$round > 1} {
    # Legalizing the previous round's cells moves their neighbours, which costs setup again
    estimate_parasitics -global_routing
    report_worst_slack -max
  }
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_args
  puts "groute: setup repair done (round $round)"
  repair_timing -hold -hold_margin $hold_margin
  puts "groute: hold repair done (round $round)"

  # Legalize the new cells and route the nets that they touched
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_repair.rpt
}
if {$final_slew_round} {
  # The last round's setup and hold repair and its incremental route leave nets that no repair_design has seen
  estimate_parasitics -global_routing
  puts "groute: slew before the last slew round"
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_slew.rpt
  puts "groute: last slew round done"
}
global_connect

# Report timing at both corners
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "groute: $corner"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} >> $out_dir/groute_paths.rpt

# Save checkpoint with its guides
write_guides $out_dir/groute.guide
write_db $out_dir/groute.odb
puts "groute: wrote $out_dir/groute.odb"
