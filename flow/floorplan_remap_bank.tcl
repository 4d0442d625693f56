# Remap bank outline and macros

# Size die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the core edges
set core_box [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set core_centre [expr {($core_left + $core_right) / 2}]

# Stack the ways against the west and east edges
lassign [master_size $way_master] way_width way_height
set way_step [expr {$way_height + $way_stack_gap}]
lassign [instances_of $way_master] way0 way1 way2 way3
place_macro -macro_name $way0 -location [list $core_left [expr {$core_bottom + $way_bottom}]] -orientation MY
place_macro -macro_name $way1 -location [list $core_left [expr {$core_bottom + $way_bottom + $way_step}]] -orientation MY
place_macro -macro_name $way2 -location [list [expr {$core_right - $way_width}] [expr {$core_bottom + $way_bottom}]] -orientation R0
place_macro -macro_name $way3 -location [list [expr {$core_right - $way_width}] [expr {$core_bottom + $way_bottom + $way_step}]] -orientation R0

# Hang the sketch rows from the north edge on either side of the centre.
# Round their base down to the M4 pitch, since place_macro rounds up and would push them out of the core.
lassign [master_size $sketch_master] sketch_width sketch_height
set sketch_y [expr {floor(($core_top - $sketch_height) / $macro_pitch) * $macro_pitch}]
lassign [instances_of $sketch_master] row0 row1
place_macro -macro_name $row0 -location [list [expr {$core_centre - $sketch_centre_gap / 2 - $sketch_width}] $sketch_y] -orientation MY
place_macro -macro_name $row1 -location [list [expr {$core_centre + $sketch_centre_gap / 2}] $sketch_y] -orientation R0
