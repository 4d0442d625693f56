# Brodick-RMC top: steps that the shared back-end stages call by name (run_hook in corners.tcl)

# Clock stage: balance the clock-gate branches and the banks' clock pins by hand, since the tree builder's own
# balancing is off at the top. The clock pin of each gate, and the input of each bank's clock buffer, moves to the
# ungated tree net whose arrival, plus an estimate of the wire and buffer, comes closest to the ungated registers'
# mean arrival less the delay behind the pin. That delay is the gate's branch as timed here, or the insertion delay
# that the bank's view gives.
proc cts_balance {} {
  uplevel #0 {
    if {[info exists early_clock_master]} {
      set block [ord::get_db_block]
      set dbu [expr {double([$block getDbUnitsPerMicron])}]

      # Walk the ungated tree for its nets and its registers' arrivals
      set candidates {}
      set register_arrivals {}
      set nets [list [[[$block findInst [lindex $clock_root_pin 0]] findITerm [lindex $clock_root_pin 1]] getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getBTerms]] == 0} {
          set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          lappend candidates [list $net [$driver getInst] [get_property $pin arrival_max_rise]]
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set mterm [[$iterm getMTerm] getName]
          if {[string match BUF* $master] && $mterm eq "A" && ![string match sram_clock_buffer_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend nets $output
            }
          } elseif {$mterm eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
          }
        }
      }
      set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
      puts [format "cts: ungated tree has %d nets and %d registers, mean arrival %.1f ps" \
        [llength $candidates] [llength $register_arrivals] $register_mean]

      # Measure the delay behind each clock gate, from its clock pin to the mean of its registers
      set moves {}
      foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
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
        if {[llength $arrivals] == 0} continue
        set behind [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $gate_arrival}]
        lappend moves [list [$inst findITerm CLK] $inst $behind $early_clock_buffer_ps gate]
      }

      # Take each bank's insertion delay from its slow view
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
        lappend moves [list [$buffer findITerm A] $inst $insertion $early_clock_buffer_ps bank]
      }

      # Move each pin to its net. Clock gates that share a net get one buffer beside the net's driver, which keeps their
      # wires off the tree. A bank's own buffer stands at its pin. The wire estimate misses long branches by up to 140 ps,
      # so each later pass aims every pin earlier by the error that the previous pass left.
      set corrections [dict create]
      set gate_buffers {}
      for {set pass 1} {$pass <= $balance_passes} {incr pass} {

        # Take off the previous pass's gate buffers
        foreach buffer $gate_buffers {
          set output [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        }
        set gate_buffers {}

        # Choose each pin's net
        set gate_groups [dict create]
        set targets [dict create]
        foreach move $moves {
          lassign $move iterm inst behind buffer_delay kind
          set name [$inst getName]
          set target [expr {$register_mean - $behind}]
          dict set targets $name $target
          set aim [expr {$target - ([dict exists $corrections $name] ? [dict get $corrections $name] : 0.0)}]
          lassign [[$iterm getInst] getLocation] pin_x pin_y
          set best ""
          foreach candidate $candidates {
            lassign $candidate net driver arrival
            lassign [$driver getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set error [expr {abs($arrival + $buffer_delay + $early_clock_wire_ps_per_um * $distance - $aim)}]
            if {$best eq "" || $error < $best_error} {
              set best $net
              set best_error $error
            }
          }
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          if {$kind eq "gate"} {
            dict lappend gate_groups [$best getName] $iterm
          } else {
            $iterm connect $best
          }
          if {$pass == 1} {
            puts [format "cts: %s clock aimed at %.1f ps (%.1f ps behind it), from %s" $name $target $behind [$best getName]]
          }
        }

        # Drive each group of gates through one buffer beside its net's driver
        set count 0
        dict for {name iterms} $gate_groups {
          set net [$block findNet $name]
          set driver [[$net getFirstOutput] getInst]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] gate_clock_buffer_${pass}_$count]
          set output [odb::dbNet_create $block gate_clock_${pass}_$count]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          foreach iterm $iterms {
            $iterm connect $output
          }
          lassign [$driver getLocation] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          lappend gate_buffers $buffer
          incr count
        }
        detailed_placement

        # Measure the arrivals and keep each pin's error for the next pass
        estimate_parasitics -placement
        set errors {}
        foreach move $moves {
          lassign $move iterm inst
          set name [$inst getName]
          set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          set arrival [get_property [get_pins $pin] arrival_max_rise]
          set error [expr {$arrival - [dict get $targets $name]}]
          dict set corrections $name [expr {([dict exists $corrections $name] ? [dict get $corrections $name] : 0.0) + $error}]
          lappend errors [expr {abs($error)}]
          if {$pass == $balance_passes} {
            puts [format "cts: %s clock pin arrives at %.1f ps" $name $arrival]
          }
        }
        puts [format "cts: pass %d, %d buffers drive the clock gates, pins within %.1f ps of their aims" \
          $pass $count [tcl::mathfunc::max {*}$errors]]
      }
    }

  }
}
