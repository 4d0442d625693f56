# Finishing

set corners {ss ff}
source [file dirname [info script]]/corners.tcl
puts "finish: $level"
read_db $out_dir/eco.odb

# Fill every empty site
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "finish: fill placed"

# Count the router's last markers after the ECO
set report [open $out_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "finish: $markers detailed-route markers"

# Count the flavours of the logic cells, since SLVT may take at most 35% of them
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $physical_only_pattern $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "finish: %s %d of %d logic cells (%.1f%%)" $flavour $count $logic_cells [expr {100.0 * $count / $logic_cells}]]
}

# Write the layout and the netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $physical_only_pattern $master] && $master ni $physical_masters} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $out_dir/final.v
puts "finish: wrote $out_dir/final.odb, final.def and final.v"

# Extract parasitics.
# The kit has one set of extraction rules, so every corner's SPEF comes from this one extraction, under its
# corner's name for the views and flat timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out_dir/final_$corner.spef
}
puts "finish: wrote final_ss.spef, final_tt.spef and final_ff.spef"

# Read the constraints against the built tree
foreach corner $corners {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Report timing with extracted parasitics
report_design_area
report_cell_usage
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  puts "finish: $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} >> $out_dir/final_paths.rpt
puts "finish: done"
