# Shift constraints on the stitched design

source [file dirname [info script]]/platform.tcl
puts "shift: $level"
read_db $out_dir/scan.odb
read_checked_sdc $shift_sdc
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Report shift timing before the clock tree
estimate_parasitics -placement
report_worst_slack -max > $out_dir/shift.rpt
report_worst_slack -min >> $out_dir/shift.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/shift.rpt
report_worst_slack -max
report_worst_slack -min
puts "shift: wrote $out_dir/shift.rpt"
