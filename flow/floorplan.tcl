# Floorplan

source [file dirname [info script]]/platform.tcl
puts "floorplan: $level"

# Read netlist and constraints
read_verilog $out_dir/synth.v
link_design $top_module
read_checked_sdc $func_sdc
check_constraints

# Drop mapping buffers, since placement repair buffers again by distance
remove_buffers

# Size the die and place macros and blockages
source [file dirname [info script]]/floorplan_$level.tcl

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins on their edges
source [file dirname [info script]]/pins_$level.tcl
apply_pin_plan
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 0.096

# Save checkpoint
report_design_area
write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
