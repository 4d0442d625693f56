# Power grid

source [file dirname [info script]]/platform.tcl
puts "pdn: $level"
read_db $out_dir/floorplan.odb

# Join supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source [file dirname [info script]]/pdn_$level.tcl
global_connect

# Build the grid and any wiring of the level's own
pdngen
if {[info exists pdn_wiring_script]} {
  source [file dirname [info script]]/$pdn_wiring_script
}

# Check every supply
foreach net $supply_nets {
  check_power_grid -net $net
}

# Save checkpoint
write_db $out_dir/pdn.odb
puts "pdn: wrote $out_dir/pdn.odb"
