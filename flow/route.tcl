# Detailed routing

set corners {ss}
source [file dirname [info script]]/corners.tcl
puts "route: $level"
read_db $out_dir/groute.odb

# Route on the global guides, below the level's top layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
run_hook route_before_route
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: detailed_route done"

report_design_area
write_db $out_dir/route.odb
puts "route: wrote $out_dir/route.odb"

# Extract the routed wires for the ECO. Extraction drops the router's patches from the wires, so it runs only
# after the database is saved.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route.spef
puts "route: wrote $out_dir/route.spef"

# No antenna check here: the kit's technology LEF holds no antenna rules and its library no diode, so
# check_antennas has nothing to judge (it took over 35 minutes on the routed bank to report that).
# The sign-off command runs its own antenna check on the routed database.
