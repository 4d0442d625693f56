# Brodick-RMC top: budgets against the forwarded clock with two corners loaded

# With SS and FF in one session, OpenSTA takes a generated clock's insertion delay across both corners, the early one
# from FF and the late one from SS. Against core_clk_out on the global routes, ddr0_req_hdr[13] then read -282 ps of
# setup slack at SS, and -32 ps with SS alone, and fab_out_data[116] -241 ps of hold slack at FF, and +19 ps with FF
# alone. Each port delay against the forwarded clock is restated against its master clock at the pin that drives the
# forwarded clock's port, whose arrival the timer takes at each corner alone. Sign-off, flat timing and the views read
# one corner a session and keep the constraints as written.
#
# The restated delays get no reconvergence credit, so inputs read 27 to 37 ps less slack than with one corner. An
# output's strobe at its reference pin also lost the spread from early to late arrival there (+14 ps for the output
# above), so each output delay is widened by that spread, the largest of the corners' for setup and the smallest
# for hold. Outputs then also read about the reconvergence credit less than with one corner.
proc restate_forwarded_budgets {clock master} {
  if {[llength $::corners] < 2} {
    return
  }

  # Find the pin that drives the port
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL"} {
    error "forwarded clock: no port $clock"
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "forwarded clock: nothing drives $clock"
  }
  set reference [[$driver getInst] getName]/[[$driver getMTerm] getName]

  # Collect the port delays as the timer holds them
  set written [file join $::out_dir forwarded_clock_budgets.sdc]
  write_sdc $written
  set clock_words "-clock \[get_clocks {$clock}\]"
  set delays {}
  set ports [dict create input {} output {}]
  set stream [open $written]
  while {[gets $stream line] >= 0} {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $line -> way name]} continue
    if {[string first $clock_words $line] < 0} continue
    if {$way eq "output" && ![regexp { -(min|max) } $line]} {
      lappend delays [string map {" -clock " " -min -clock "} $line] [string map {" -clock " " -max -clock "} $line]
    } else {
      lappend delays $line
    }
    dict lappend ports $way $name
  }
  close $stream
  if {[llength $delays] == 0} {
    error "forwarded clock: no port delay against $clock"
  }

  # Measure the master's spread from early to late arrival at the driving pin at each corner
  sta::find_timing
  set arrivals [dict create]
  foreach side {min max} {
    set paths [[lindex [[get_pins $reference] vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ (\\S+) \\S+ $master \\^ \\(clock prop\\)" [$path tag] -> corner]} {
        dict set arrivals $corner $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set spreads [lmap corner [dict keys $arrivals] {
    expr {[dict get $arrivals $corner max] - [dict get $arrivals $corner min]}
  }]
  if {[llength $spreads] != [llength $::corners]} {
    error "forwarded clock: $master reaches $reference at [llength $spreads] of [llength $::corners] corners"
  }
  set widen [dict create max [tcl::mathfunc::max {*}$spreads] min [expr {-[tcl::mathfunc::min {*}$spreads]}]]

  # Replace each with the same delay against the master at the driving pin
  foreach way {input output} {
    foreach name [lsort -unique [dict get $ports $way]] {
      unset_${way}_delay -clock $clock [get_ports $name]
    }
  }
  set restated "-clock \[get_clocks {$master}\] -reference_pin \[get_pins {$reference}\]"
  foreach line $delays {
    if {[regexp {^set_output_delay (\S+) .* -(min|max) } $line -> value side]} {
      set line [regsub {^set_output_delay \S+} $line "set_output_delay [expr {$value + [dict get $widen $side]}]"]
    }
    eval [string map [list $clock_words $restated] $line]
  }
  puts [format "forwarded clock: %d delays on %d inputs and %d outputs restated against %s at %s, outputs widened by %.1f ps for setup and %.1f ps for hold" \
    [llength $delays] [llength [lsort -unique [dict get $ports input]]] [llength [lsort -unique [dict get $ports output]]] \
    $master $reference [dict get $widen max] [expr {-[dict get $widen min]}]]
}
