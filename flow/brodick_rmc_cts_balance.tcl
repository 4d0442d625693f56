# Brodick-RMC top, clock stage (hook cts_balance)
#
# Balance the clock-gate branches and the banks' clock pins by hand, since the tree builder's own balancing is off
# at the top. The clock gates are grouped by place behind a buffer each. Each group's buffer, and the buffer beside
# each bank's clock pin, is aimed at the ungated registers' mean arrival less the delay behind it: the group's
# branches as timed here, or the insertion delay that the bank's view gives. Each is fed by a way of its own from one
# tap point of the ungated tree, chosen in the first pass, with a chain of buffers at most a span apart where the
# way is long. Later passes add or take away padding buffers beside the pin by the error that they measure.

# A way's buffers stand at most a span apart. Its delay is estimated from a buffer's delay and the wire's delay per
# um; the estimate only chooses the tap point, since each pass measures the arrivals and pads the way.
set early_clock_span_um 100
set early_clock_chain_buffer_ps 22
set early_clock_wire_ps_per_um 0.25
set early_clock_passes 5
# Clock gates share a group's buffer within this reach, a few at most
set early_clock_group_reach_um 40
set early_clock_group_size 8

if {[info exists early_clock_master]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set buffer_master [[ord::get_db] findMaster $clock_root_buffer]

  proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Walk the ungated tree for its tap points and its registers' arrivals. A tap point is a tree buffer's output, or
  # the input of a tree buffer that its net reaches, each with its place and arrival.
  proc walk_tree {} {
    upvar #0 block block clock_root_pin clock_root_pin
    set taps {}
    set register_arrivals {}
    set nets [list [[[$block findInst [lindex $clock_root_pin 0]] findITerm [lindex $clock_root_pin 1]] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        set driver ""
      } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend taps [list $net {*}[inst_centre [$driver getInst]] [get_property $pin arrival_max_rise]]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {[string match BUF* $master] && $mterm eq "A" && ![string match sram_clock_buffer_* [$inst getName]]
            && ![string match clock_way_* [$inst getName]] && ![string match clock_gate_group_* [$inst getName]]} {
          # Follow tree buffers, but not the buffer that drives a bank's clock pin
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            set drives_block 0
            foreach load [$output getITerms] {
              if {[[[$load getInst] getMaster] isBlock]} {
                set drives_block 1
              }
            }
            if {$drives_block} continue
            lappend nets $output
          }
          if {$driver ne ""} {
            lappend taps [list $net {*}[inst_centre $inst] [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
          }
        } elseif {$mterm eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
          lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
      }
    }
    return [list $taps $register_arrivals]
  }

  lassign [walk_tree] taps register_arrivals
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  puts [format "cts: ungated tree has %d tap points and %d registers, mean arrival %.1f ps" \
    [llength $taps] [llength $register_arrivals] $register_mean]

  # Mean arrival of the registers behind a clock gate
  proc gated_mean {inst} {
    set arrivals {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        set mterm [[$iterm getMTerm] getName]
        if {[string match BUF* [[$sink getMaster] getName]] && $mterm eq "A"} {
          set output [[$sink findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } elseif {$mterm eq "CLK"} {
          lappend arrivals [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # Group the clock gates by place, at most a few to a group within a small reach, and drive each group through a
  # buffer of its own at the group's centre. The group's buffer is then aimed like a bank's clock buffer, at the
  # registers' mean arrival less the delay behind it. Aimed one by one from the nets above them, the gates used up
  # the few nets near them and stood up to 200 ps late, or loaded the tree's upper nets until every arrival moved.
  set moves {}
  set groups {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [gated_mean $inst] ne ""} {
      lappend gates [list $inst {*}[inst_centre $inst]]
    }
  }
  set reach [expr {$early_clock_group_reach_um * $dbu}]
  foreach gate [lsort -integer -index 1 $gates] {
    lassign $gate inst x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] seed_x seed_y members
      if {[llength $members] < $early_clock_group_size && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend members $inst
        lset groups $g [list $seed_x $seed_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $inst]]
    }
  }
  set count 0
  foreach group $groups {
    lassign $group seed_x seed_y members
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master clock_gate_group_$count]
    set net [odb::dbNet_create $block clock_gate_group_${count}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[lindex $members 0] findITerm CLK] getNet]
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  set count 0
  foreach group $groups {
    set members [lindex $group 2]
    set buffer [$block findInst clock_gate_group_$count]
    set means {}
    foreach inst $members {
      lappend means [gated_mean $inst]
    }
    set behind [expr {[tcl::mathop::+ {*}$means] / [llength $means] \
      - [get_property [get_pins clock_gate_group_$count/A] arrival_max_rise]}]
    lappend moves [list [$buffer findITerm A] $buffer $behind group]
    puts [format "cts: clock gate group %d has %d gates, %.1f ps behind its buffer" $count [llength $members] $behind]
    incr count
  }

  # Take each bank's insertion delay from its slow view, and aim at the input of the buffer beside its clock pin
  set view [open $early_clock_view]
  set text [read $view]
  close $view
  set start [string first "pin(\"$early_clock_pin\")" $text]
  set times [regexp -all -inline -start $start {(min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
  if {[llength $times] < 6} {
    error "no clock tree path on pin $early_clock_pin in $early_clock_view"
  }
  set insertion [expr {([lindex $times 2] + [lindex $times 5]) / 2.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $early_clock_master} continue
    set buffer [[[[$inst findITerm $early_clock_pin] getNet] getFirstOutput] getInst]
    lappend moves [list [$buffer findITerm A] $inst [expr {$insertion + $early_clock_buffer_ps}] bank]
  }

  # Estimated delay of a way of the given length: a chain of buffers at most a span apart, each with its wire
  proc way_delay {length} {
    upvar #0 early_clock_span_um span early_clock_chain_buffer_ps buffer_ps early_clock_wire_ps_per_um wire_ps
    set chain [expr {max(0, int(ceil($length / $span)) - 1)}]
    return [list $chain [expr {$chain * $buffer_ps + $length * $wire_ps}]]
  }

  # The clock mux drives the trunk weakly, so no way starts on its net
  set root_net_name [[[[$block findInst [lindex $clock_root_pin 0]] findITerm [lindex $clock_root_pin 1]] getNet] getName]
  # Each pin's tap point is chosen once, in the first pass: the latest one whose estimated arrival at the pin is not
  # after the aim, so that the way can be padded. Each later pass keeps the tap point and adds or takes away padding
  # buffers beside the pin by the error that the previous pass measured. A way loads its tap net with one buffer
  # input beside the tap point, so the other arrivals barely move between passes. Chosen afresh in every pass, the
  # tap points jumped between nets and the pins stood up to 166 ps from their aims after three passes.
  set chosen [dict create]
  set padding [dict create]
  set lateness [dict create]
  set chain_cells {}
  set serial [dict create]
  set used [dict create]
  for {set pass 1} {$pass <= $early_clock_passes} {incr pass} {

    # Take off the previous pass's chains
    foreach inst $chain_cells {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    set chain_cells {}
    if {$pass > 1} {
      estimate_parasitics -placement
      lassign [walk_tree] taps register_arrivals
      set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
      puts [format "cts: pass %d, ungated registers' mean arrival %.1f ps" $pass $register_mean]
    }

    set targets [dict create]
    set longest 0.0
    foreach move [lsort -index 3 $moves] {
      lassign $move iterm inst behind kind
      set name [$inst getName]
      if {![dict exists $serial $name]} {
        dict set serial $name [dict size $serial]
      }
      set target [expr {$register_mean - $behind}]
      dict set targets $name $target
      lassign [inst_centre [$iterm getInst]] pin_x pin_y

      # Choose the tap point in the first pass
      if {![dict exists $chosen $name]} {
        set best ""
        set best_late ""
        foreach tap $taps {
          lassign $tap net x y arrival
          if {[$net getName] eq $root_net_name} continue
          set limit [expr {[string match clknet_* [$net getName]] ? 2 : 1}]
          if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $limit} continue
          set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
          lassign [way_delay $length] chain delay
          set estimate [expr {$arrival + $delay + ([dict exists $lateness $name] ? [dict get $lateness $name] : 0.0)}]
          if {$estimate <= $target} {
            if {$best eq "" || $estimate > $best_estimate} {
              set best [list $net $x $y $length $chain]
              set best_estimate $estimate
            }
          } elseif {$best_late eq "" || $estimate < $late_estimate} {
            set best_late [list $net $x $y $length $chain]
            set late_estimate $estimate
          }
        }
        if {$best eq ""} {
          set best $best_late
          set best_estimate $late_estimate
        }
        dict incr used [[lindex $best 0] getName]
        dict set chosen $name $best
        dict set padding $name [expr {max(0, int(round(($target - $best_estimate) / $early_clock_chain_buffer_ps)))}]
        puts [format "cts: %s clock aimed at %.1f ps (%.1f ps behind it), from %s, %.0f um, %d buffers and %d padding" \
          $name $target $behind [[lindex $best 0] getName] [lindex $best 3] [lindex $best 4] [dict get $padding $name]]
      }
      lassign [dict get $chosen $name] net x y length chain
      set longest [expr {max($longest, $length)}]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }

      # The way's first buffer stands at the tap point, the others evenly along the way, first across and then up or
      # down, and the padding buffers beside the pin
      set cells [expr {($chain > 0 ? $chain + 1 : 0) + [dict get $padding $name]}]
      set spread [expr {$chain > 0 ? $chain + 1 : 0}]
      set from $net
      for {set k 1} {$k <= $cells} {incr k} {
        if {$k <= $spread} {
          set share [expr {double($k - 1) / $spread}]
        } else {
          set share 1.0
        }
        set along [expr {$share * (abs($pin_x - $x) + abs($pin_y - $y))}]
        set across [expr {abs($pin_x - $x)}]
        if {$along <= $across} {
          set bx [expr {$x + ($pin_x >= $x ? 1 : -1) * $along}]
          set by $y
        } else {
          set bx $pin_x
          set by [expr {$y + ($pin_y >= $y ? 1 : -1) * ($along - $across)}]
        }
        set cell [odb::dbInst_create $block $buffer_master clock_way_${pass}_[dict get $serial $name]_$k]
        set output [odb::dbNet_create $block clock_way_${pass}_[dict get $serial $name]_${k}_net]
        $output setSigType CLOCK
        [$cell findITerm A] connect $from
        [$cell findITerm Y] connect $output
        $cell setLocation [expr {int($bx)}] [expr {int($by)}]
        $cell setPlacementStatus PLACED
        lappend chain_cells $cell
        set from $output
      }
      $iterm connect $from
    }
    detailed_placement

    # Measure the arrivals and pad each way by the error
    estimate_parasitics -placement
    set errors {}
    foreach move $moves {
      lassign $move iterm inst
      set name [$inst getName]
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set error [expr {$arrival - [dict get $targets $name]}]
      set pads [expr {[dict get $padding $name] - int(round($error / $early_clock_chain_buffer_ps))}]
      if {$pads < 0 && $error > $early_clock_chain_buffer_ps / 2 && $pass == 1} {
        # Too late after the first pass with no padding left: choose an earlier tap point once, allowing for this way's
        # lateness. Choosing again in later passes kept moving the tree's load, and the mean arrival with it.
        dict set lateness $name [expr {([dict exists $lateness $name] ? [dict get $lateness $name] : 0.0) + $error}]
        dict incr used [[lindex [dict get $chosen $name] 0] getName] -1
        dict unset chosen $name
      }
      dict set padding $name [expr {max(0, $pads)}]
      lappend errors [expr {abs($error)}]
      if {$pass == $early_clock_passes} {
        puts [format "cts: %s clock pin arrives at %.1f ps, %+.1f ps from its aim" $name $arrival $error]
      }
    }
    puts [format "cts: pass %d, %d way buffers, longest way %.0f um, pins within %.1f ps of their aims" \
      $pass [llength $chain_cells] $longest [tcl::mathfunc::max {*}$errors]]
  }
}
