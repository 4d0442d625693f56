# Brodick-RMC top: budgets against the forwarded clock with two corners loaded

# With SS and FF in one session, OpenSTA takes a generated clock's insertion delay across both corners, the early one
# from FF and the late one from SS. Against core_clk_out, setup of the outputs and hold of the inputs at SS, and hold
# of the outputs at FF, then read the other corner's clock (on a small test netlist with 80 ps of insertion delay at
# SS, the output strobe at SS came 35 ps early). Each port delay against the forwarded clock is restated against its
# master clock at the pin that drives the forwarded clock's port, whose arrival the timer takes at each corner alone.
# Sign-off, flat timing and the views read one corner a session and keep the constraints as written.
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
    lappend delays $line
    dict lappend ports $way $name
  }
  close $stream
  if {[llength $delays] == 0} {
    error "forwarded clock: no port delay against $clock"
  }

  # Replace each with the same delay against the master at the driving pin
  foreach way {input output} {
    foreach name [lsort -unique [dict get $ports $way]] {
      unset_${way}_delay -clock $clock [get_ports $name]
    }
  }
  set restated "-clock \[get_clocks {$master}\] -reference_pin \[get_pins {$reference}\]"
  foreach line $delays {
    eval [string map [list $clock_words $restated] $line]
  }
  puts [format "forwarded clock: %d delays on %d inputs and %d outputs restated against %s at %s" [llength $delays] \
    [llength [lsort -unique [dict get $ports input]]] [llength [lsort -unique [dict get $ports output]]] $master $reference]
}
