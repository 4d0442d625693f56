# Bank abstract for the top

source [file dirname [info script]]/platform.tcl
puts "abstract: $level"
read_db $out_dir/scan.odb

# Read the constraints without the clock port's driver
set ::views_without_clock_driver 1
read_checked_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Write timing from placement parasitics
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_ss $out_dir/$top_module.lib
puts "abstract: wrote $out_dir/$top_module.lib"

# Write the layout view
write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
puts "abstract: wrote $out_dir/$top_module.lef"
