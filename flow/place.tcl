# Placement

source [file dirname [info script]]/platform.tcl
puts "place: $level"
read_db $out_dir/pdn.odb
read_checked_sdc $func_sdc
check_constraints

# Set wire models and cell choice
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Keep SLVT for the timing repair after the clock tree, so that it goes only where a path needs it.
set_dont_use *_ASAP7_75t_SL

# Place cells, then pins against them
global_placement -skip_io -density $place_density
source [file dirname [info script]]/pins_$level.tcl
apply_pin_plan
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 0.096

# Place for timing
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Repair slew, capacitance and long wires
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_um
puts "place: repair_design done"

# Repair setup against ideal clocks, with RVT and LVT only
repair_timing -setup -repair_tns 100
puts "place: repair_timing done"

# Legalize
detailed_placement -max_displacement $place_legalize_displacement
optimize_mirroring
check_placement -verbose

# Report timing at SS with derates and uncertainty
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 1

# Join new cells to the supplies
global_connect

# Save checkpoint
write_db $out_dir/place.odb
puts "place: wrote $out_dir/place.odb"
