# Brodick-RMC top, trunk measurement procedures for the tree and clock stages and the clock map

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

# Registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found [$inst getName]
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [arrival $name/CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Registers that a port's data path starts or ends at, found through the logic between them. Clock nets and the
# listed constant ports are not followed. OpenSTA's get_fanin crashed on the top.
proc port_registers {constant_ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[lsearch -exact $constant_ports [$bterm getName]] >= 0} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen $forward,[$net getName]] || [$net getSigType] eq "CLOCK"} continue
      dict set seen $forward,[$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The bank's insertion delay from its slow view, midway between its shortest and longest clock path
proc bank_insertion {view_path pin} {
  set view [open $view_path]
  set text [read $view]
  close $view
  set start [string first "pin(\"$pin\")" $text]
  set times [regexp -all -inline -start [expr {max(0, $start)}] \
    {(min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
  if {$start < 0 || [llength $times] < 6} {
    error "no clock tree path on pin $pin in $view_path"
  }
  return [expr {([lindex $times 2] + [lindex $times 5]) / 2.0}]
}

# The delay line on a clock multiplexer's scan input: the line's buffers that drive it one by one, each its net's only
# load, back to the net that fans out, in order from that net. Each line net is marked as a clock net.
proc delay_line {mux} {
  set line {}
  set net [[$mux findITerm $::shift_delay_pin] getNet]
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::shift_delay_cell} break
    $net setSigType CLOCK
    set line [linsert $line 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $line
}
