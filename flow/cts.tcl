# Clock tree timing repair

set corners {ss ff}
source [file dirname [info script]]/corners.tcl
puts "cts: $level"
read_db $out_dir/tree.odb

# Set wire models and cell choice
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Read the constraints once, with the tree built, so that port delays count from the mean register arrival.
# The tree is timed in a session of its own. Read again in the session that built the tree, the top's constraints
# lost the path from core_clk to the forwarded clock core_clk_out (STA-1062), and read fresh they kept it.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Level-specific clock balancing, if any
run_hook cts_balance

check_constraints
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS, then hold at both corners
repair_timing -setup -repair_tns 100
puts "cts: setup repair done"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
puts "cts: hold repair done"

# Legalize
detailed_placement {*}[expr {[info exists legalize_displacement] ? [list -max_displacement $legalize_displacement] : {}}]
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and timing at both corners
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "cts: $corner"
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} >> $out_dir/cts_paths.rpt

# Save checkpoint
write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
