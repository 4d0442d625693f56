# Scan insertion and stitching

source [file dirname [info script]]/platform.tcl
puts "scan: $level"
read_db $out_dir/place.odb

# Repair under functional constraints, where scan enable is a live net with a budget
read_checked_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each plain flop by its scan twin under the same name.
# swapMaster refuses masters with other pins, so the twin is a new instance.
set flops {}
set skipped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $twin rename $name
  lappend flops $twin
}
puts "scan: [llength $flops] flops swapped, $skipped kept off the chains"

# Order flops by location
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located {}
foreach inst $flops {
  lappend located [list $inst {*}[flop_centre $inst]]
}
set chain_length [expr {int(ceil([llength $located] / double($scan_chains)))}]
set band [expr {int($scan_band_um * [$block getDbUnitsPerMicron])}]
set chains {}

if {$scan_order eq "strips"} {
  # Snake through one vertical strip a chain, from the south pins upwards in bands
  set located [lsort -integer -index 1 $located]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set strip [lrange $located [expr {$k * $chain_length}] [expr {($k + 1) * $chain_length - 1}]]
    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    lappend chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
  }
} else {
  # Loop through one horizontal band a chain, out along its lower half and back along its upper half, so that
  # both ends of every chain lie at the west edge with the scan pins
  set located [lsort -integer -index 2 $located]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set strip [lrange $located [expr {$k * $chain_length}] [expr {($k + 1) * $chain_length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set return [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $outward $return] {lindex $entry 0}]
  }
}

# Keep the flops of each clock branch together within a chain. A branch is the clock net at the flop before the
# tree is built: the root net or one clock gate's output. Branches follow each other in the order of their first
# flop along the chain, and each keeps its flops in chain order, so a chain changes branch once per branch.
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Trace a flop's clock back through clock gates to the port or instance pin that drives it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return [list [$gate getName] [[$driver getMTerm] getName]]
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Put branches of the main clock first and last in each chain.
# The scan ports are budgeted from the main clock, so a chain that started or ended on another domain's flop
# would turn its scan input or output into a crossing that functional timing can neither bound nor cut.
# In loops the last branch is the one that holds the chain's last main flop, which lies by the scan output. Taking
# the branch whose first flop came last ended one of the top's chains in a clock gate's branch 450 um from its pin.
# Strips end away from their pins, and take the main branch whose first flop came last. A branch that holds both
# ends is split around the others, at the cost of one more lockup latch.
set grouped {}
foreach chain $chains {
  set branches [dict create]
  foreach inst $chain {
    dict lappend branches [clock_net_name $inst] $inst
  }
  set main [dict create]
  set foreign {}
  dict for {net members} $branches {
    if {[clock_root [lindex $members 0]] eq $scan_clock_root} {
      dict set main $net $members
    } else {
      lappend foreign $members
    }
  }
  set ending [lindex [dict keys $main] end]
  if {$scan_order eq "loops"} {
    foreach inst [lreverse $chain] {
      if {[clock_root $inst] eq $scan_clock_root} {
        set ending [clock_net_name $inst]
        break
      }
    }
  }
  if {$ending eq ""} {
    error "scan: a chain holds no flop clocked from {$scan_clock_root}"
  }
  set opening {}
  dict for {net members} $main {
    if {$net ne $ending} {
      lappend opening $members
    }
  }
  set closing [dict get $main $ending]
  if {$ending eq [lindex [dict keys $main] 0] && [dict size $branches] > 1} {
    set half [expr {([llength $closing] + 1) / 2}]
    set opening [linsert $opening 0 [lrange $closing 0 $half-1]]
    set closing [lrange $closing $half end]
  }
  lappend grouped [concat {*}$opening {*}$foreign {*}$closing]
}
set chains $grouped

# Put each synchronizer's stages before its last just ahead of their next stage.
# scan_synchroniser_stages names those stages (glob patterns, with plain brackets); a stage's next stage is the one flop that its output
# reaches through buffers and inverters. A stage that ended a chain fed the scan output too, and one followed by
# another flop or a lockup latch fed that as well, which the crossing checks refuse, since a stage before the last may
# feed the next stage alone.
source [file dirname [info script]]/scan_order.tcl

proc data_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm QN] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

set sync_pairs {}
set sync_insts {}
if {[info exists scan_synchroniser_stages] && [llength $scan_synchroniser_stages] > 0} {
  # Split the setting as written rather than read it as a list, which would turn \[ into a bracket that string
  # match takes as a set of characters
  foreach pattern [split [string trim $scan_synchroniser_stages]] {
    if {$pattern eq ""} continue
    set matched 0
    foreach inst $flops {
      # The database escapes the brackets of a bus bit's name; the patterns name them plain
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      incr matched
      set sinks [data_sinks $inst]
      lassign [lindex $sinks 0] successor pin
      if {[llength $sinks] != 1 || $successor eq "port" || $pin ne "D" || [lsearch -exact $flops $successor] < 0} {
        set named [lmap sink $sinks {
          lassign $sink load pin
          expr {$load eq "port" ? "port $pin" : "[$load getName]/$pin"}
        }]
        error "scan: synchronizer stage [$inst getName] must feed one scan flop's D alone, and feeds {$named}"
      }
      if {[clock_net_name $inst] ne [clock_net_name $successor]} {
        error "scan: synchronizer stage [$inst getName] is clocked by [clock_net_name $inst], its next stage          [$successor getName] by [clock_net_name $successor]"
      }
      lappend sync_pairs [list [$inst getName] [$successor getName]]
      lappend sync_insts [list $inst $successor]
    }
    if {$matched == 0} {
      error "scan: synchronizer pattern {$pattern} matches no scan flop"
    }
  }
  set named_chains [lmap chain $chains {lmap inst $chain {$inst getName}}]
  set faults [scan_synchroniser_faults $named_chains $sync_pairs]
  puts "scan: [llength $sync_pairs] synchronizer stages, [llength $faults] of them not just before their next stage in placement order"
  set named_chains [scan_keep_synchronisers $named_chains $sync_pairs]
  set faults [scan_synchroniser_faults $named_chains $sync_pairs]
  if {[llength $faults] > 0} {
    error "scan: synchronizer stages out of place after ordering: [join $faults {; }]"
  }
  set chains [lmap chain $named_chains {lmap name $chain {$block findInst $name}}]
}

# Stop on a chain that starts or ends outside the main clock
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  foreach {end inst} [list starts [lindex $chain 0] ends [lindex $chain end]] {
    set root [clock_root $inst]
    if {$root ne $scan_clock_root} {
      error "scan: chain $k $end on [$inst getName], clocked from {$root}, not from the main clock {$scan_clock_root}"
    }
  }
}
puts "scan: every chain starts and ends on a flop clocked from {$scan_clock_root}"

# Stitch each chain from its scan input to a buffer on its scan output.
# Where the chain passes from one clock branch to another, a lockup latch clocked by the launching flop's branch
# (DLLx1, open while the clock is low) holds the data for the first half of the next cycle, so that shift survives
# up to half a period of skew between branches.
set lockup_master [$db findMaster $lockup_cell]
set report [open $out_dir/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm [format $scan_in_pattern [expr {$scan_first_port + $k}]]] getNet]
  set previous_inst ""
  foreach inst $chain {
    if {$previous_inst ne "" && [clock_net_name $previous_inst] ne [clock_net_name $inst]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      lassign [flop_centre $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous $latched
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
    puts $report "$k [$inst getName]"
  }

  # Free the scan output from the RTL's tie
  set output [[$block findBTerm [format $scan_out_pattern [expr {$scan_first_port + $k}]]] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  lassign [flop_centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $k has [llength $chain] flops"
}
close $report
puts "scan: $lockups lockup latches between clock branches"

# Each synchronizer stage feeds its next stage's scan input straight, with no lockup latch between
foreach pair $sync_insts {
  lassign $pair inst successor
  if {[[$successor findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
    error "scan: synchronizer stage [$inst getName] does not feed the scan input of [$successor getName]"
  }
}
puts "scan: [llength $sync_insts] synchronizer stages feed their next stage's scan input"
global_connect

# Drop the ties and buffers left without loads
eliminate_dead_logic

# Buffer the scan enable as a tree and legalize.
# The functional constraints hold scan enable at 0, and repair_design leaves a constant net alone, so the case
# is lifted for the repair. Without a fanout limit repair_design fixes its slew with a chain of 25 buffers.
unset_case_analysis [get_ports $scan_enable_port]
set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_um
set_case_analysis 0 [get_ports $scan_enable_port]

# Repair setup again, since the fanout limit rebuilt the reset tree too
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Report functional timing with the scan multiplexers
estimate_parasitics -placement
check_constraints
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

# Join new cells to the supplies
global_connect

# Save checkpoint
write_db $out_dir/scan.odb
puts "scan: wrote $out_dir/scan.odb"
