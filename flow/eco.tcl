# Timing and slew ECO on the routed layout
#
# The routed wires are extracted and read for both corners. Slew, setup and hold are repaired on them, the new and
# resized cells are legalized with every other cell locked, and only the nets of those cells are routed again.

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

# Take the wires off every net of a new, resized or moved instance, and route those nets again
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {[list $master $location $orient] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Take the wires off the nets of each cell beside a changed one too, keeping their guides. A new neighbour can move
# a pin's access point, and the detailed router then stops on the old wire (DRT-1231).
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set reach_x [expr {[$block getDbUnitsPerMicron]}]
set reach_y [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
set bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $box
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  set row [expr {[$box yMin] / $bin}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        if {[$box xMin] <= [$other xMax] + $reach_x && [$other xMin] <= [$box xMax] + $reach_x
            && [$box yMin] <= [$other yMax] + $reach_y && [$other yMin] <= [$box yMax] + $reach_y} {
          set near 1
        }
      }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set neighbours [$net getName] $net
    }
  }
}
dict for {name net} [dict merge $touched $neighbours] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again, and [dict size $neighbours] beside them"
global_route -end_incremental
global_connect

# Keep every net's guides, so that a net that the detailed router stops on can be routed again
write_guides $out_dir/eco_all.guide

# Drop the guides of every other net, since the detailed router routes each net that has guides again from the
# start, and keeps a routed net without guides as it stands.
proc keep_routed_nets {block reroute} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    $net clearGuides
    incr kept
  }
  puts "eco: $kept routed nets kept as they stand"
}
set reroute [dict merge $touched $neighbours]
keep_routed_nets $block $reroute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Route again, adding the nets of any pin that the router finds without an access point (DRT-1231). Such a pin
# sits on an untouched net whose old wire blocks the new cell's access, so that net's wire is taken off too.
set eco_attempts 4
for {set attempt 1} {$attempt <= $eco_attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set message [join [lsearch -all -inline [split $output "\n"] {*ERROR*}] " "]
  puts "eco: detailed_route attempt $attempt stopped: $message"
  set added 0
  foreach word [split [regsub -all {[(),:\s]+} $message " "] " "] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $word]]
    }
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    incr added
  }
  if {$added == 0 || $attempt == $eco_attempts} {
    error "eco: detailed routing failed after $attempt attempts: $message"
  }
  puts "eco: routing $added more nets again"
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $out_dir/eco_all.guide
  keep_routed_nets $block $reroute
}
puts "eco: detailed_route done"

# Save checkpoint
report_design_area
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"
