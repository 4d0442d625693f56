# Timing and slew ECO on the routed layout
#
# The routed wires are extracted and read for both corners. Slew, setup and hold are repaired on them, the new and
# resized cells are legalized with every other cell locked, and the nets of changed cells are routed again.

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

# Route only the touched nets again. Their wires are taken off; every other net keeps its wires and its guides, so
# that the detailed router starts from the routed layout and may still move a neighbour to clear a marker. (Taking
# the guides off the kept nets fixed them in place, and such a run held at 1,021 markers in bank-route-4; taking
# every wire off costs as long as the first detailed route.) When the router stops on a pin without an access point
# (DRT-1231), that pin's net loses its wires too and the router runs again.
proc eco_take_wires_off {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
if {$changed > 0} {
  puts "eco: wires taken off [eco_take_wires_off $touched] touched nets"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  set eco_attempts 4
  for {set attempt 1} {$attempt <= $eco_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set errors [join [lsearch -all -inline [split $output "\n"] {*ERROR*}] " "]
    puts "eco: detailed_route attempt $attempt stopped: $message $errors"
    set more [dict create]
    foreach word [split [regsub -all {[(),:\s]+} "$message $errors" " "] " "] {
      set iterm [$block findITerm $word]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $word]]
      }
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
      dict set more [$net getName] $net
    }
    if {[dict size $more] == 0 || $attempt == $eco_attempts} {
      error "eco: detailed routing failed after $attempt attempts: $message $errors"
    }
    puts "eco: wires taken off [eco_take_wires_off $more] more nets whose pins had no access point"
    set touched [dict merge $touched $more]
  }
} else {
  puts "eco: nothing to repair, the routed layout stands"
}
puts "eco: detailed_route done"

# Save checkpoint
report_design_area
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"
