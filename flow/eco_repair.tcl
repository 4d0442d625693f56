# Timing and slew ECO on the routed layout, first part: repair
#
# The routed wires are extracted and read for both corners. Slew, setup and hold are repaired on them, the new and
# resized cells are legalized with every other cell locked, and the nets of changed cells lose their wires. The
# result is written for flow/eco_route.tcl, which routes those nets again in a session of its own.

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
# Setup repair can take a buffer off a long wire after slew repair (top-groute-25: 873 ps at a bank's pin), so slew is
# repaired once more after it
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $eco_slew_margin
puts "eco: last slew repair done"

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

# Note the nets of each new, resized or moved instance
set touched [dict create]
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed instances new, resized or moved, on [dict size $touched] nets"
global_route -end_incremental
run_hook eco_after_global_route
global_connect

# Take the wires off the touched nets. Every other net keeps its wires and its guides, so that the detailed router
# starts from the routed layout and may still move a neighbour to clear a marker. (Taking the guides off the kept nets
# fixed them in place, and such a run held at 1,021 markers in bank-route-4; taking every wire off costs as long as
# the first detailed route.)
set count 0
set names {}
dict for {name net} $touched {
  lappend names $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: wires taken off $count touched nets"
set file [open $out_dir/eco_touched.txt w]
foreach name [lsort $names] {
  puts $file $name
}
close $file

report_design_area
write_db $out_dir/eco_repair.odb
puts "eco: wrote $out_dir/eco_repair.odb and $out_dir/eco_touched.txt"
