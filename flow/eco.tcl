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

# Route only the touched nets again. Their wires are taken off. Every other routed net is held while the detailed
# router runs: its shapes are copied into special wires and the net is marked special, so that the router keeps it
# as it stands and spends its passes on the touched nets alone. (Left regular, the kept nets were loaded and checked
# in every window of every pass, and the ECO of bank-eco-2 took 3 h 20 min for 43 changed cells.) The router takes
# the regular wires off special nets as it writes its result, so each held net's wire is detached beforehand and
# attached again afterwards, when the copies are taken off. When the router stops on a pin without an access point
# (DRT-1231), that pin's net is released and routed again in the next round.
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

# Hold a net: copy its shapes into special wires, set its wire and guides aside and mark it special
proc eco_hold_net {net} {
  global eco_held_guides eco_held_wires
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set eco_held_guides [$net getName] $guides
  dict set eco_held_wires [$net getName] [$net getWire]
  $net clearGuides
  [$net getWire] detach
  $net setSpecial
}

# Release a held net: take the special copy off and give its wire and guides back
proc eco_release_net {net} {
  global eco_held_guides eco_held_wires
  $net destroySWires
  $net clearSpecial
  [dict get $eco_held_wires [$net getName]] attach $net
  dict unset eco_held_wires [$net getName]
  foreach guide [dict get $eco_held_guides [$net getName]] {
    lassign $guide layer via_layer box congested jumper term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $term
  }
  dict unset eco_held_guides [$net getName]
}

# Clear the routing stage's pin access, so that the router works out access points for every instance again.
# With the old access points kept, the router crashed as it wrote its own back (in dbITerm::setAccessPoint).
proc eco_clear_pin_access {block} {
  set last_index -1
  foreach inst [$block getInsts] {
    set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach library [[$block getDb] getLibs] {
    foreach master [$library getMasters] {
      for {set index 0} {$index <= $last_index} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
}

if {$changed > 0} {
  puts "eco: wires taken off [eco_take_wires_off $touched] touched nets"

  # Hold every other routed net
  set eco_held_guides [dict create]
  set eco_held_wires [dict create]
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    eco_hold_net $net
    dict set held [$net getName] $net
  }
  puts "eco: [dict size $held] routed nets held"

  # Route in rounds. A marker that touches a held net cannot be cleared while that net stays fixed, so a round that
  # ends with such markers releases those nets and routes them again in the next round. The first round stops after
  # a few passes, since markers against held wires stay through every later pass. (A released net kept its old
  # guides, with or without its wires, and the router stopped on them with DRT-0218.)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  set eco_attempts 4
  for {set attempt 1} {$attempt <= $eco_attempts} {incr attempt} {
    set passes [expr {$attempt == 1 ? 8 : 64}]
    eco_clear_pin_access $block
    file delete $out_dir/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $passes -verbose 1} message]
    set output [utl::teeStringEnd]
    set more [dict create]
    if {$failed} {
      set errors [join [lsearch -all -inline [split $output "\n"] {*ERROR*}] " "]
      puts "eco: detailed_route round $attempt stopped: $message $errors"
      set words [split [regsub -all {[(),:\s]+} "$message $errors" " "] " "]
      foreach word $words {
        set iterm [$block findITerm $word]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ ""} $word]]
        }
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
          dict set more [$net getName] $net
        }
      }
      if {[dict size $more] == 0 || $attempt == $eco_attempts} {
        error "eco: detailed routing failed after $attempt rounds: $message $errors"
      }
    } else {
      # Count the markers left, and find the held nets that the marker report names
      set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $output] end]
      if {$markers eq ""} {
        error "eco: detailed_route round $attempt printed no marker count"
      }
      set report [open $out_dir/eco_drc.rpt]
      foreach line [split [read $report] "\n"] {
        if {![string match "srcs:*" [string trim $line]]} continue
        foreach source [lrange [split [regsub -all {\s+} [string trim $line] " "] " "] 1 end] {
          if {![regexp {^(\w+):(.*)$} $source -> kind name]} continue
          set name [string map {\\ ""} $name]
          if {$kind eq "iterm"} {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getNet] getName]
          }
          if {[dict exists $held $name]} {
            dict set more $name [dict get $held $name]
          }
        }
      }
      close $report
      puts "eco: detailed_route round $attempt left $markers markers, naming [dict size $more] held nets"
      if {$markers == 0 || $attempt == $eco_attempts || ([dict size $more] == 0 && $passes == 64)} break
    }
    # Release the named nets, take their wires off and route them globally again. Reconnecting a pin marks each
    # net for the incremental global route, which gives it fresh guides.
    global_route -start_incremental
    dict for {name net} $more {
      eco_release_net $net
      dict unset held $name
      set term [lindex [concat [$net getITerms] [$net getBTerms]] 0]
      $term disconnect
      $term connect $net
    }
    set count [eco_take_wires_off $more]
    global_route -end_incremental
    puts "eco: released [dict size $more] held nets, took wires off $count and routed them globally again"
    set touched [dict merge $touched $more]
  }

  # Restore the held nets
  dict for {name net} $held {
    eco_release_net $net
  }
  puts "eco: [dict size $held] held nets restored"
} else {
  puts "eco: nothing to repair, the routed layout stands"
}
puts "eco: detailed_route done"

# Save checkpoint
report_design_area
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"
