# Timing and slew ECO on the routed layout
#
# The routed wires are extracted and read for both corners. Slew, setup and hold are repaired on them, the new and
# resized cells are legalized with every other cell locked, and every net is routed again on its global guides.

set corners {ss ff}
source [file dirname [info script]]/corners.tcl
puts "eco: $level"
read_db $out_dir/route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set groute_top [expr {[info exists groute_max_layer] ? $groute_max_layer : $max_routing_layer}]
set_routing_layers -signal $min_routing_layer-$groute_top -clock $clock_min_layer-$groute_top
set_dont_use $dont_use_cells

# Read the routing stage's extraction for both corners.
# Extracting here would drop the router's patches from the wires that the detailed router keeps.
foreach corner $corners {
  read_spef -corner $corner $out_dir/route.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Note each instance's cell, place and placement status, so that the touched nets can be found after repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Repair slew, setup and hold. New nets have no extracted wires yet and are estimated from wire-load models
# (EST-0027). The sign-off extraction read about 4% more slew on long nets than this one, so slew is repaired
# with a margin.
run_hook eco_before_global_route
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
puts "eco: setup repair done"
repair_timing -hold -hold_margin $hold_margin
puts "eco: hold repair done"

# Legalize only the new and resized cells: every other cell is locked in place while the placer runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient status
  if {$master eq [[$inst getMaster] getName] && $status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Keep a free site beside each new cell. A new cell that abuts an old one can take its pin's only access point,
# and the detailed router then stops on an untouched net (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [sta::find_instance [$inst getName]]
  }
}
puts "eco: [llength $new_cells] new cells"

if {[llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
if {[llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and moved instances
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {[list $master $location $orient] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
  }
  incr changed
}
puts "eco: $changed instances new, resized or moved"
global_route -end_incremental
run_hook eco_after_global_route
global_connect

# Route every net again on its global guides. Routing only the touched nets and their neighbours, with the other
# wires kept as they stood, held at 1,021 markers of M1 and M2 spacing in bank-route-4, and it can stop on a pin
# whose access an old wire blocks (DRT-1231). With every wire taken off, the router may move any of them.
if {$changed > 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: wires taken off $rerouted nets"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  puts "eco: nothing to repair, the routed layout stands"
}
puts "eco: detailed_route done"

# Save checkpoint
report_design_area
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"
