# Brodick-RMC top, global routing (hook groute_after_route)
#
# Balance the trunk again on the global routes, before repair.
#
# The tree stage balances the taps and the ways to the banks and core_clk_out with placement parasitics, which model
# every clock wire on M5. On the global routes the leaf nets take M2 and M3 and some nets go round the staging SRAMs,
# so the taps' registers spread from 610 to 793 ps where the clock stage had 546 to 591 ps, and bank 3's clock pin
# came 110 ps later than the others (top-groute-11). Each tap and way gets padding buffers at its end, as in the tree
# stage, in three passes, until its registers or pin arrive where the tree stage aimed them, now measured on the
# global routes: the taps at the latest tap's mean, each bank at the registers' mean less its insertion delay, and
# core_clk_out at the port registers' mean. A tap or way that is late loses padding buffers that stand at its pin.


# Put M7's own tracks back, which the groute_before_global_route hook widened for the global router's capacities
m7_tracks_restore
source [file dirname [info script]]/brodick_rmc_tree_trunk.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set_propagated_clock [all_clocks]

# The feed cells of a name, in order along the feed
proc feed_cells {name} {
  set block [ord::get_db_block]
  set cells {}
  for {set k 0} {[set cell [$block findInst clock_feed_${name}_$k]] ne "NULL"} {incr k} {
    lappend cells $cell
  }
  return $cells
}

# Add padding buffers at the end of a feed, beside its pin, or take off up to that many of the last buffers that
# stand within 5 um of the pin, keeping one there. Returns the change made.
proc pad_feed {name pin delta} {
  set block [ord::get_db_block]
  set cells [feed_cells $name]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set made 0
  if {$delta > 0} {
    set net [$pin getNet]
    $pin disconnect
    set k [llength $cells]
    for {set i 0} {$i < $delta} {incr i} {
      set cell [odb::dbInst_create $block $::trunk_master clock_feed_${name}_$k]
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block clock_feed_${name}_${k}_out]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
      $cell setLocation $pin_x $pin_y
      $cell setPlacementStatus PLACED
      incr k
      incr made
    }
    $pin connect $net
  } else {
    set near [expr {int(5.0 * [$block getDbUnitsPerMicron])}]
    while {$made > $delta && [llength $cells] > 1} {
      set last [lindex $cells end]
      set before [lindex $cells end-1]
      lassign [$last getLocation] x y
      lassign [$before getLocation] bx by
      if {abs($bx - $pin_x) + abs($by - $pin_y) > 2 * $near} break
      set output [[$last findITerm Y] getNet]
      set input [[$last findITerm A] getNet]
      $pin disconnect
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      $pin connect $input
      set cells [lrange $cells 0 end-1]
      incr made -1
    }
  }
  return $made
}

# Taps with their registers, and the ways with their pins and what they are measured at
set taps {}
foreach buffer [$block getInsts] {
  if {![string match trunk_buffer_tap_* [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  lappend taps [list [$net getName] [$buffer findITerm A] [registers_below $net]]
}
set all_registers [concat {*}[lmap tap $taps {lindex $tap 2}]]
set port_registers {}
set trunk_set [dict create {*}[concat {*}[lmap name $all_registers {list $name 1}]]]
foreach name [port_registers [list $scan_enable_port test_mode]] {
  if {[dict exists $trunk_set $name]} {
    lappend port_registers $name
  }
}
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $early_clock_master} {
    set pin [$inst findITerm $early_clock_pin]
    lappend ways [list [$inst getName] $pin [$inst getName]/$early_clock_pin bank]
  }
}
foreach bterm [$block getBTerms] {
  set cell [$block findInst [$bterm getName]_buffer]
  if {$cell ne "NULL"} {
    lappend ways [list [$bterm getName] [$cell findITerm A] [$cell getName]/Y forward]
  }
}
if {[llength $taps] == 0 || [llength $ways] == 0} {
  error "groute: found [llength $taps] trunk taps and [llength $ways] clock ways"
}
set insertion [bank_insertion $early_clock_view $early_clock_pin]

# A padding buffer's delay, from those that the tree stage placed
proc pad_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_feed_trunk_tap_* [$inst getName]]} {
      lappend delays [expr {[arrival [$inst getName]/Y] - [arrival [$inst getName]/A]}]
    }
  }
  if {[llength $delays] == 0} {
    return $::trunk_pad_ps
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc report_balance {label} {
  set means [lmap tap $::taps {mean_arrival [lindex $tap 2]}]
  set arrivals [lmap name $::all_registers {arrival $name/CLK}]
  set register_mean [mean_arrival $::all_registers]
  set port_mean [mean_arrival $::port_registers]
  puts [format "groute: %s, registers from %.1f to %.1f ps, mean %.1f ps, tap means within %.1f ps, port registers' mean %.1f ps" \
    $label [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $port_mean]
  set errors {}
  foreach way $::ways {
    lassign $way name pin measured kind
    set aim [expr {$kind eq "bank" ? $register_mean - $::insertion : $port_mean}]
    lappend errors [format "%s %+.1f" $name [expr {[arrival $measured] - $aim}]]
  }
  puts "groute: $label, ways from their aims (ps): [join $errors {, }]"
}

# The taps aim at the latest tap's mean before balancing, in every pass, so that a tap that overshoots loses padding
# rather than moving the aim. In a trial with the aim taken afresh each pass, two passes raised the registers' mean
# from 679 to 784 ps.
estimate_parasitics -global_routing
report_balance "before balancing"
set latest [tcl::mathfunc::max {*}[lmap tap $taps {mean_arrival [lindex $tap 2]}]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set pad_ps [pad_delay]
  set means [dict create]
  foreach tap $taps {
    lassign $tap name pin registers
    dict set means $name [mean_arrival $registers]
  }
  set port_mean [mean_arrival $port_registers]
  # Legalize only the padding buffers. Left free, the legalizer moved many neighbours (1% of the wire length in one
  # pass), and the incremental route of all their nets took longer than the stage's own global route.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_feed_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set changes {}
  foreach tap $taps {
    lassign $tap name pin registers
    set delta [expr {int(round(($latest - [dict get $means $name]) / $pad_ps))}]
    if {$delta != 0} {
      lappend changes "$name [pad_feed $name $pin $delta]"
    }
  }
  # The registers' mean moves to the latest tap's, and the port registers' with it
  foreach way $ways {
    lassign $way name pin measured kind
    set aim [expr {$kind eq "bank" ? $latest - $insertion : $port_mean + $latest - [mean_arrival $all_registers]}]
    set delta [expr {int(round(($aim - [arrival $measured]) / $pad_ps))}]
    if {$delta != 0} {
      lappend changes "$name [pad_feed $name $pin $delta]"
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_balance.rpt
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts [format "groute: balance pass %d with %.1f ps a padding buffer: %s" $pass $pad_ps [join $changes {, }]]
  estimate_parasitics -global_routing
  report_balance "balance pass $pass"
}

# Lengthen the scan clock's delay lines on the global routes, so that in shift each tree's registers take the scan
# clock as late as the core registers. The scan clock reaches the three multiplexers' scan inputs from one port
# buffer, and the functional constraints time it there as data, so its arrivals there compare directly. Behind each
# multiplexer, the functional clock's delay from the multiplexer's output to its registers' mean stands for the scan
# clock's. Buffers join a line at its end, beside the multiplexer.
set core_mux [$block findInst [lindex $clock_root_pin 0]]
proc shift_arrival {mux registers} {
  # Time the whole design first. Asked right after the parasitics were estimated, the timer gave the scan inputs of
  # the core and AXI multiplexers no arrival (-INF) where the reference multiplexer's had one.
  sta::find_timing
  set name [$mux getName]
  set scan [arrival $name/$::shift_delay_pin]
  if {abs($scan) > 1e6} {
    error "groute: no arrival of the scan clock at $name/$::shift_delay_pin"
  }
  return [expr {$scan + [mean_arrival $registers] - [arrival $name/Y]}]
}
proc tree_registers {mux} {
  return [registers_below [[$mux findITerm Y] getNet]]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set core_shift [shift_arrival $core_mux $all_registers]
  set changes {}
  foreach {mux_cell line_name line_buffers} $shift_delay_lines {
    set mux [$block findInst $mux_cell]
    set line [delay_line $mux]
    set step [expr {([arrival $mux_cell/$shift_delay_pin] - [arrival [[lindex $line 0] getName]/A]) / [llength $line]}]
    set delta [expr {int(round(($core_shift - [shift_arrival $mux [tree_registers $mux]]) / $step))}]
    # Buffers only join a line here. In top-groute-19, whose core tree came about 160 ps earlier than
    # top-groute-18's, so that both lines had to shorten, the stage stopped with a segmentation fault in this step
    # right after legalizing; the cause is not found. A line that is too long stays as it is and is reported.
    if {$delta < 0} {
      puts [format "groute: %s is %d buffers too long, left as it is" $line_name [expr {-$delta}]]
    }
    lassign [$mux getLocation] line_x line_y
    set pin [$mux findITerm $shift_delay_pin]
    for {set k 0} {$k < $delta} {incr k} {
      set input [$pin getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $shift_delay_cell] ${line_name}_g${pass}_$k]
      set net [odb::dbNet_create $block ${line_name}_g${pass}_${k}_out]
      $net setSigType CLOCK
      $pin disconnect
      [$cell findITerm A] connect $input
      [$cell findITerm Y] connect $net
      $pin connect $net
      $cell setLocation $line_x $line_y
      $cell setPlacementStatus PLACED
    }
    lappend changes [format "%s %+d (%.1f ps a buffer)" $line_name [expr {max($delta, 0)}] $step]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/groute_congestion_lines.rpt
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  estimate_parasitics -global_routing
  set core_shift [shift_arrival $core_mux $all_registers]
  set arrivals [lmap {mux_cell line_name line_buffers} $shift_delay_lines {
    set mux [$block findInst $mux_cell]
    format "%s %d buffers, %+.1f ps" $line_name [llength [delay_line $mux]] \
      [expr {[shift_arrival $mux [tree_registers $mux]] - $core_shift}]
  }]
  puts [format "groute: delay lines pass %d: %s; scan clock at the trees' registers against the core's: %s" $pass \
    [join $changes {, }] [join $arrivals {, }]]
}

# Lock the tree's cells for the rest of the flow. The repair rounds' legalizer moved unlocked tree buffers to make
# room for new cells, and the routes of their nets, laid again, spread the registers from 764-834 ps after balancing
# to 689-834 ps (top-groute-12).
set locked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
      dict incr locked [[$inst getMaster] getName]
    }
  }
}
puts "groute: locked [tcl::mathop::+ 0 {*}[dict values $locked]] tree cells ([join [lsort [dict keys $locked]] {, }])"

# Netlist edits made outside the resizer leave the estimator holding their nets as invalid, which a global-routing
# estimate does not clear, and the stage's repair_design then stopped with EST-0104. A placement estimate clears
# them; the stage estimates from the global routes again before it repairs.
estimate_parasitics -placement
