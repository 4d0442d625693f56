# Brodick-RMC top, tree stage (hook tree_after_build)

source [file dirname [info script]]/brodick_rmc_tree_trunk.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

# Take the banks' clock pins and the forwarded clock's buffer off the tree, to be fed from the trunk by ways of
# their own. The stage hung each bank on a buffer beside a leaf of the tree, which goes.
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $early_clock_master} continue
  set pin [$inst findITerm $early_clock_pin]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sram_clock_buffer_* [[$driver getInst] getName]]} {
    $pin disconnect
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  lappend ways [list [$inst getName] $pin bank]
}
foreach bterm [$block getBTerms] {
  set cell [$block findInst [$bterm getName]_buffer]
  if {$cell ne "NULL"} {
    [$cell findITerm A] disconnect
    lappend ways [list [$bterm getName] [$cell findITerm A] forward]
  }
}

# Split the leaves whose registers lie in groups far apart. The tree builder put an AXI port register at the west
# edge and five CSR registers 115 um east of it on one leaf of the AXI tree, and the far ones saw 84 ps of clock
# slew at TT (top-signoff-4, at most 60 ps); the leaf's wire was too short for the long-wire repair below. Registers
# join a group when they stand within the clustering diameter of one of its members. The group nearest the leaf
# buffer stays on it, and each other group gets a buffer of the same cell at its centre, fed from the leaf buffer's
# input net, so that it keeps the leaf's depth.
proc register_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [[$member getInst] getLocation] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }
  return $groups
}
set reach [ord::microns_to_dbu $clock_cluster_diameter]
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[string match trunk_buffer_* [[$driver getInst] getName]]} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} continue
  set groups [register_groups $registers $reach]
  if {[llength $groups] < 2} continue
  # Keep the group with the register nearest the leaf buffer
  lassign [[$driver getInst] getLocation] dx dy
  set best ""
  foreach group $groups {
    foreach member $group {
      lassign [[$member getInst] getLocation] mx my
      set distance [expr {abs($mx - $dx) + abs($my - $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set kept $group
      }
    }
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  foreach group $groups {
    if {$group eq $kept} continue
    set sx 0
    set sy 0
    foreach member $group {
      lassign [[$member getInst] getLocation] mx my
      incr sx $mx
      incr sy $my
    }
    set name leaf_split_$split_buffers
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $group_net
    foreach member $group {
      $member disconnect
      $member connect $group_net
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
detailed_placement
puts "tree: $split_buffers register groups taken off leaves that reached them from afar"

# Buffer every clock net longer than 60 um before the branches are balanced. The tree builder leaves its upper nets
# unbuffered between branch points: its root net ran 467 um in the global routes, and the wire ahead of one
# first-level buffer took 250 ps at FF, where placement had estimated a fraction of that (top-groute-3).
# The trunk's own spans reach 100 um and are left alone.
repair_clock_nets -max_wire_length 120

# Balance the trunk
#
# Each tap of the trunk is padded with buffers ahead of its tap buffer until the registers below it arrive with the
# latest tap's. Each bank's clock pin is fed from the trunk point whose arrival, through a way of buffers at most a
# span apart and some padding, is the registers' mean less the insertion delay that the bank's slow view gives.
# core_clk_out is fed in the same way, so that it leaves at the port registers' mean arrival. Every figure is
# measured on the built tree with placement parasitics, and each pass corrects the padding by the error that the
# previous pass left.
set_propagated_clock [all_clocks]

# Feed a pin from a net through way buffers at the given points and padding buffers at the end of the way, in place
# of the previous feed of that name
proc feed {name pin source points padding pin_x pin_y} {
  set block [ord::get_db_block]
  for {set k 0} {[set cell [$block findInst clock_feed_${name}_$k]] ne "NULL"} {incr k} {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  for {set k 0} {$k < $padding} {incr k} {
    lappend points [list $pin_x $pin_y]
  }
  set net $source
  set k 0
  foreach point $points {
    set cell [odb::dbInst_create $block $::trunk_master clock_feed_${name}_$k]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_feed_${name}_${k}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lassign $point x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    incr k
  }
  $pin connect $net
}

# Points of a way from a trunk point to a pin, first across and then up or down, a buffer every span at most and one
# beside the pin. Without the last one a bank's clock pin, 22 fF, saw 198 ps of slew at the end of a span.
proc way_points {from_x from_y to_x to_y} {
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / ($::trunk_span_um * $::dbu)))}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= $across} {
      lappend points [list [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}] $from_y]
    } else {
      set up [expr {$along - $across}]
      lappend points [list $to_x [expr {$from_y + ($to_y >= $from_y ? $up : -$up)}]]
    }
  }
  lappend points [list $to_x $to_y]
  return $points
}

# Find the taps and the registers below each
set taps {}
foreach buffer [$block getInsts] {
  if {![string match trunk_buffer_tap_* [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  set name [$net getName]
  set source [[$buffer findITerm A] getNet]
  set registers [registers_below $net]
  if {[llength $registers] == 0} {
    error "tree: no register below $name"
  }
  lappend taps [list $name $buffer $source $registers]
}
set all_registers [concat {*}[lmap tap $taps {lindex $tap 3}]]

# Find the port registers: those of the trunk that a port's path starts or ends at
set port_registers {}
foreach name [port_registers [list $scan_enable_port test_mode]] {
  if {[lsearch -exact $all_registers $name] >= 0} {
    lappend port_registers $name
  }
}
puts "tree: [llength $all_registers] registers below [llength $taps] taps, [llength $port_registers] of them port registers"

# Take the banks' insertion delay from their slow view
set insertion [bank_insertion $early_clock_view $early_clock_pin]
puts [format "tree: bank insertion delay %.1f ps" $insertion]

# Trunk points where a way may start: the inputs of trunk buffers past the clock mux's own net
set root_net [[[$block findInst [lindex $clock_root_pin 0]] findITerm [lindex $clock_root_pin 1]] getNet]
set starts {}
foreach inst [$block getInsts] {
  if {![string match trunk_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq $root_net} continue
  lappend starts [list [$inst getName] $net {*}[inst_centre $inst]]
}

set padding [dict create]
set chosen [dict create]
set lateness [dict create]
foreach way $ways {
  dict set lateness [lindex $way 0] 0.0
}
set pad_ps $trunk_pad_ps
for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
  estimate_parasitics -placement

  # Pad each tap to the latest unpadded one
  set means [dict create]
  set latest 0.0
  foreach tap $taps {
    lassign $tap name buffer source registers
    dict set means $name [mean_arrival $registers]
    if {![dict exists $padding $name] || [dict get $padding $name] == 0} {
      set latest [expr {max($latest, [dict get $means $name])}]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  set register_mean [mean_arrival $all_registers]
  set port_mean [mean_arrival $port_registers]
  puts [format "tree: pass %d, registers' mean %.1f ps, port registers' mean %.1f ps, tap means within %.1f ps" \
    $pass $register_mean $port_mean $spread]
  if {$pass == 1} {
    foreach tap $taps {
      lassign $tap name buffer
      puts [format "tree: %s buffer input at %.1f ps, registers at %.1f ps" $name \
        [arrival [$buffer getName]/A] [dict get $means $name]]
    }
  }

  # Measure a padding buffer's delay once the taps have some
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_feed_trunk_tap_* [$inst getName]]} {
      lappend delays [expr {[arrival [$inst getName]/Y] - [arrival [$inst getName]/A]}]
    }
  }
  if {[llength $delays] > 0} {
    set pad_ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  # Report the ways' errors from the last pass
  set errors {}
  foreach way $ways {
    lassign $way name pin kind
    if {![dict exists $chosen $name]} continue
    set aim [expr {$kind eq "bank" ? $register_mean - $insertion : $port_mean}]
    set error [expr {[arrival [dict get $chosen $name measured]] - $aim}]
    dict set chosen $name error $error
    lappend errors [format "%s %+.1f" $name $error]
  }
  if {[llength $errors] > 0} {
    puts "tree: pass $pass, ways from their aims (ps): [join $errors {, }]"
  }
  if {$pass == $trunk_passes} break

  foreach tap $taps {
    lassign $tap name buffer source registers
    set count [expr {[dict exists $padding $name] ? [dict get $padding $name] : 0}]
    set count [expr {max(0, $count + int(round(($latest - [dict get $means $name]) / $pad_ps)))}]
    dict set padding $name $count
    feed $name [$buffer findITerm A] $source {} $count {*}[inst_centre $buffer]
  }

  # Take a way's stage as long as a stage of the trunk's line, whose buffers stand a span apart
  set line_stages [expr {[llength [lsearch -all -glob [lmap start $starts {lindex $start 0}] trunk_buffer_line_*]]}]
  set stage_ps [expr {([arrival trunk_buffer_line_$line_stages/A] - [arrival trunk_buffer_line_1/A]) / ($line_stages - 1)}]

  # Choose each way's start in the first pass, the latest trunk point whose estimated arrival is not after the aim.
  # Later passes keep the start and correct the padding. A bank's way ends just south of the bank, under its pin.
  foreach way $ways {
    lassign $way name pin kind
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$kind eq "bank"} {
      set pin_y [expr {[[[$pin getInst] getBBox] yMin] - int(2.0 * $dbu)}]
    }

    # A way that the first pass left late without padding chooses its start once more, allowing for its lateness
    if {$pass == 2 && [dict get $padding $name] == 0 && [dict get $chosen $name error] > $pad_ps / 2} {
      dict set lateness $name [dict get $chosen $name error]
      dict unset chosen $name
    }
    if {![dict exists $chosen $name]} {
      # The forwarded clock is measured at its own buffer's output, whose delay is taken as a trunk stage's
      if {$kind eq "bank"} {
        set aim [expr {$register_mean - $insertion}]
        set measured [[$pin getInst] getName]/[[$pin getMTerm] getName]
      } else {
        set aim [expr {$port_mean - $stage_ps}]
        set measured [[$pin getInst] getName]/Y
      }
      set best ""
      foreach start $starts {
        lassign $start start_name net x y
        set points [way_points $x $y $pin_x $pin_y]
        set estimate [expr {[arrival $start_name/A] + [llength $points] * $stage_ps + [dict get $lateness $name]}]
        set late [expr {$estimate > $aim}]
        if {$best eq "" || ($late < $best_late) || ($late == $best_late && ($late ? $estimate < $best_estimate : $estimate > $best_estimate))} {
          set best [list $net $points]
          set best_late $late
          set best_estimate $estimate
        }
      }
      lassign $best net points
      set count [expr {max(0, int(round(($aim - $best_estimate) / $pad_ps)))}]
      dict set chosen $name [dict create net $net points $points measured $measured error 0.0]
      dict set padding $name $count
      puts [format "tree: %s clock aimed at %.1f ps from %s, %d way buffers and %d padding" \
        $name $aim [$net getName] [llength $points] $count]
    } else {
      set count [expr {max(0, [dict get $padding $name] - int(round([dict get $chosen $name error] / $pad_ps)))}]
      dict set padding $name $count
    }
    feed $name $pin [dict get $chosen $name net] [dict get $chosen $name points] [dict get $padding $name] $pin_x $pin_y
  }
}

# Report the taps
foreach tap $taps {
  lassign $tap name buffer source registers
  puts [format "tree: %s, %d registers at %.1f ps, %d padding" $name [llength $registers] [dict get $means $name] \
    [dict get $padding $name]]
}

# The forwarded clock port has a net of its own, and the clock mux's output net kept the port's name, which in the
# written Verilog made it the port: core_clk_out then had two drivers and a loop through its buffer (top-final-1).
source [file dirname [info script]]/brodick_rmc_tree_rename_clashes.tcl
puts "tree: [rename_clashing_nets [ord::get_db_block]] nets renamed apart from instances and ports"
