# Clock tree build

set corners {ss ff}
source [file dirname [info script]]/corners.tcl
puts "tree: $level"
read_db $out_dir/scan.odb
read_checked_sdc $func_sdc

# Set wire models and cell choice
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The kit's clock wire model is 51 ohm/um. The tree is routed mostly on M5, which has 19, so it is estimated there.
set_wire_rc -clock -layer $clock_wire_layer

# Put the clock root cells beside the PLL's clock output, just north of its keep-out, and lock them once legal.
# The placer leaves the mux at the centre of its loads, 250 um from the PLL, with a 470 ps slew on its output, and
# the tree stage moved a merely placed mux back to the centre of the tree.
set block [ord::get_db_block]
if {[info exists clock_root_cells]} {
  set source_pin [[$block findInst [lindex $clock_source_pin 0]] findITerm [lindex $clock_source_pin 1]]
  set source_box [$source_pin getBBox]
  set pll_box [[$source_pin getInst] getBBox]
  set root_x [$source_box xMin]
  set root_y [expr {[$pll_box yMax] + [ord::microns_to_dbu $pll_keep_out]}]
  foreach name $clock_root_cells {
    set inst [$block findInst $name]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    puts "tree: $name moved beside [lindex $clock_source_pin 0]"
  }
  detailed_placement
  foreach name $clock_root_cells {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}

# Take the SRAM clock pins off the clock net.
# The tree builder would give the macros a tree of their own, clocked well before the registers around them.
proc clock_root_net {} {
  set block [ord::get_db_block]
  if {[info exists ::clock_root_pin]} {
    return [[[$block findInst [lindex $::clock_root_pin 0]] findITerm [lindex $::clock_root_pin 1]] getNet]
  }
  return [[$block findBTerm $::clock_port] getNet]
}
set clock_net [clock_root_net]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "tree: [llength $sram_clock_pins] SRAM clock pins held back"

# Take forwarded clock outputs off the clock net too. The tree builder fails on a port among its sinks, and a
# forwarded clock is driven from the root instead.
set forwarded_nets {}
foreach bterm [$clock_net getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![info exists forward_clock_outputs] || !$forward_clock_outputs} continue
  set net [odb::dbNet_create $block [$bterm getName]_forward]
  $net setSigType CLOCK
  $bterm disconnect
  $bterm connect $net
  lappend forwarded_nets [list $net $bterm]
}
puts "tree: [llength $forwarded_nets] forwarded clock outputs held back"

run_hook tree_before_build

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
puts "tree: clock_tree_synthesis done"

# Take the long-wire buffers off listed clock nets, which must stay one wire
if {[info exists clock_unbuffered_nets]} {
  foreach name $clock_unbuffered_nets {
    set net [$block findNet $name]
    set removed 0
    while {1} {
      set buffer ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set buffer $inst
        }
      }
      if {$buffer eq ""} break
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm connect $net
      }
      odb::dbNet_destroy $output
      incr removed
    }
    puts "tree: $removed buffers taken off $name"
  }
}

# Find the leaf buffers of the ungated tree by walking down from the root through buffers alone, so that no
# macro is hung on a branch behind a clock gate.
set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      # Dummy loads of the tree builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set drives_register 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_register && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
puts "tree: [llength $leaves] leaf buffers drive registers"

# Return each SRAM clock pin through its own buffer beside the nearest leaf buffer, on the same input net, so that
# the SRAM is clocked with the registers around it.
set count 0
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "tree: [[$iterm getInst] getName] clocked beside [$best getName]"
  incr count
}

# Drive each forwarded clock output from the root net through a buffer beside its pin. The tree builder may
# have moved the root's loads to a net of its own, so the root net is found again.
foreach entry $forwarded_nets {
  lassign $entry net bterm
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [$bterm getName]_buffer]
  [$buffer findITerm A] connect [clock_root_net]
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  puts "tree: [$bterm getName] driven from the root net"
}

run_hook tree_after_build

detailed_placement
global_connect

# Save the tree
write_db $out_dir/tree.odb
puts "tree: wrote $out_dir/tree.odb"
