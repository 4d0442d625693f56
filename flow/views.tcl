# Routed bank views for the top

# Write one corner a session. With several corners loaded, every view gets the slow corner's clock-to-output.
set corners [list $::env(CORNER)]
source [file dirname [info script]]/corners.tcl
puts "views: $level at $corners"
# Read the finished layout, or the globally routed one for early views that let the top start sooner
set source_stage final
if {[info exists ::env(VIEWS_FROM)]} {
  set source_stage $::env(VIEWS_FROM)
}
set views_dir $out_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
read_db $out_dir/$source_stage.odb
if {$source_stage eq "final"} {
  read_spef $out_dir/final_$corners.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Read the constraints without port drivers.
# write_timing_model would count a driver into every arc of the view, and the top times its own drivers.
set ::views_without_clock_driver 1
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_checked_sdc $func_sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${top_module}_$corners $views_dir/${top_module}_$corners.lib
puts "views: wrote $views_dir/${top_module}_$corners.lib"

# Write the layout view once, with the slow corner
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${top_module}.lef
  puts "views: wrote $views_dir/${top_module}.lef"
}
