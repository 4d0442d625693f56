# Flat timing of both levels
fconfigure stdout -buffering line
set start_time [clock seconds]

# Stop with a verdict
proc stop {reason} {
  puts "flat: FAIL $reason"
  exit 1
}

# Print a progress line with the elapsed time
proc progress {text} {
  puts [format "flat: %-60s %5d s" $text [expr {[clock seconds] - $::start_time}]]
}

# Run a command with its messages captured, so that warnings can be counted
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$output"
  }
  return $output
}

# List the full names of objects
proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# Start a report section
proc section {title} {
  set file [open $::report_file a]
  puts $file "\n== $title\n"
  close $file
}

# Append lines to the report
proc report_lines {lines} {
  set file [open $::report_file a]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Select mode and corner
foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  stop "MODE $mode is neither func nor shift"
}
if {$corner ni {ss ff}} {
  stop "CORNER $corner is neither ss nor ff"
}

# Take the macro lists and the top's constraints from both levels' settings
source flow/remap_bank.tcl
set sram_masters $macros
source flow/brodick_rmc.tcl
lappend sram_masters {*}$macros
set sdc_file [set ${mode}_sdc]
set top_netlist build/brodick_rmc/final.v
set bank_netlist build/remap_bank/final.v
set top_spef build/brodick_rmc/final_$corner.spef
set bank_spef build/remap_bank/final_$corner.spef
set report_file build/flat_timing/${mode}_$corner.rpt
foreach {name variable} {FLAT_TOP_NETLIST top_netlist FLAT_BANK_NETLIST bank_netlist FLAT_TOP_SPEF top_spef
    FLAT_BANK_SPEF bank_spef FLAT_SDC sdc_file FLAT_REPORT report_file} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "Flat timing of $top_module, mode $mode, corner $corner"
close $file
set failures {}
progress "$mode at $corner, report in $report_file"

# Read the corner's cells, then the SRAMs and the PLL, so that ps and fF stay the units
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set kit_corner [string toupper $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach macro $sram_masters {
  lappend libraries $lib_dir/$macro.lib
}
lappend libraries views/rmc_pll_$corner.lib

# The kit's SIMPLE files carry a timing group on an output port (STA-1212), and the FF files of that group
# split arcs by condition where the SS files don't (STA-1111). Both are known and harmless.
suppress_msg 1212 1111
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing library $library"
  }
  if {[catch {read_liberty $library} message]} {
    stop "library $library: $message"
  }
}
progress "read [llength $libraries] libraries"

# Read both netlists and link the top
foreach netlist [list $bank_netlist $top_netlist] {
  if {![file readable $netlist]} {
    stop "missing netlist $netlist"
  }
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {captured {link_design $top_module}} output]} {
  stop "link error: [lindex [split [string trim $output] \n] 0]"
}
set link_warnings [regexp -all -line {^Warning} $output]
if {$link_warnings > 0} {
  puts $output
  stop "link gave $link_warnings warnings"
}
set bank_instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "remap_bank"} {
    lappend bank_instances [get_full_name $cell]
  }
}
set bank_instances [lsort -dictionary $bank_instances]
if {$bank_instances ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  stop "bank instances are {$bank_instances}, not u_bank0 to u_bank3"
}
set instance_count [llength [get_cells -hierarchical *]]
progress "linked $top_module, $instance_count instances, banks $bank_instances"

# Apply a bad case
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  progress "applying $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

# Read the top's parasitics, then the bank's once for each instance
section "Inputs"
report_lines [list "top netlist   $top_netlist" "bank netlist  $bank_netlist" "top SPEF      $top_spef" \
  "bank SPEF     $bank_spef" "constraints   $sdc_file" "libraries     [llength $libraries] files of corner $corner"]
set spef_reads [list $top_spef {}]
foreach instance $bank_instances {
  lappend spef_reads $bank_spef $instance
}
foreach {spef instance} $spef_reads {
  if {![file readable $spef]} {
    stop "missing SPEF $spef"
  }
  set path [expr {$instance eq "" ? {} : [list -path $instance]}]
  if {[catch {captured {read_spef {*}$path $spef}} output]} {
    stop "SPEF $spef: [lindex [split [string trim $output] \n] 0]"
  }
  set spef_warnings [regexp -all -line {^Warning} $output]
  if {$spef_warnings > 0} {
    puts $output
    lappend failures "SPEF $spef gave $spef_warnings warnings"
  }
  progress "read $spef[expr {$instance eq {} ? {} : " on $instance"}]"
}

# Count the drivers left without parasitics
section "Parasitic annotation"
set output [captured {report_parasitic_annotation -report_unannotated}]
report_lines [split [string trim $output] \n]
if {![regexp -line {^Found (\d+) unannotated drivers} $output -> unannotated]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $output -> partial]} {
  stop "report_parasitic_annotation gave no driver counts"
}

# Count only the unannotated drivers that have a load. The tree builder's dummy loads and unused inputs drive
# nets without wires, which extraction leaves out of the SPEF.
regexp {unannotated drivers\.\n(.*?)(\nFound |$)} $output -> listed
set loaded 0
foreach {line name} [regexp -all -inline -line {^ (\S+)\s*$} $listed] {
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
      incr loaded
    }
    continue
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical]} continue
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction in {output inout} : $direction in {input inout}} {
      incr loads
    }
  }
  $pins finish
  if {$loads > 0} {
    incr loaded
  }
}
progress "$unannotated unannotated drivers, $loaded of them loaded, and $partial partially annotated"
report_lines [list "$loaded of the $unannotated unannotated drivers have a load"]
if {$loaded > 0 || $partial > 0} {
  lappend failures "$loaded loaded drivers unannotated and $partial partially annotated"
}

# Read the mode's constraints against the built tree
if {![file readable $sdc_file]} {
  stop "missing constraints $sdc_file"
}
set ::clock_tree_built 1
progress "reading $sdc_file"
if {[catch {captured {read_sdc $sdc_file}} output]} {
  stop "constraints $sdc_file: [lindex [split [string trim $output] \n] 0]"
}
section "Constraints"
report_lines [list "read $sdc_file with ::clock_tree_built 1"]
report_lines [split [string trim $output] \n]
set sdc_warnings [regexp -all -line {^Warning} $output]
if {$sdc_warnings > 0} {
  puts [string trim $output]
  lappend failures "$sdc_file gave $sdc_warnings warnings"
}
set_propagated_clock [all_clocks]
progress "constraints read with $sdc_warnings warnings, clocks [lsort [full_names [all_clocks]]]"

# Name the level of a pin: a bank instance or the top
proc level_of {pin} {
  if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

# Sort the worst path to every endpoint by the levels of its start and end
set rows [concat top $bank_instances boundary all]
foreach side {max min} {
  set path_ends($side) [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $path_ends($side)] == 0} {
    stop "no $side paths found"
  }
  foreach row $rows {
    set worst($side,$row) ""
    set total($side,$row) 0.0
    set failing($side,$row) 0
    set endpoints($side,$row) 0
    set unbounded($side,$row) 0
  }
  set finite_ends($side) {}
  set unbounded_ends($side) {}
  foreach path_end $path_ends($side) {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start_level [level_of [get_property $path_end startpoint]]
    set end_level [level_of [$path_end pin]]
    set row [expr {$start_level eq $end_level ? $end_level : "boundary"}]

    # Count slack beyond any clock period apart. It comes from a broken clock reference, and a single such
    # figure would swamp the sums.
    if {abs($slack) > 1e9} {
      foreach key [list $row all] {
        incr endpoints($side,$key)
        incr unbounded($side,$key)
      }
      lappend unbounded_ends($side) $path_end
      continue
    }
    lappend finite_ends($side) $path_end
    foreach key [list $row all] {
      incr endpoints($side,$key)
      if {$worst($side,$key) eq "" || $slack < $worst($side,$key)} {
        set worst($side,$key) $slack
      }
      if {$slack < 0} {
        set total($side,$key) [expr {$total($side,$key) + $slack}]
        incr failing($side,$key)
      }
    }
  }
  progress "[llength $path_ends($side)] $side endpoints sorted by level"

  # Write out the worst paths now, since the next search frees these path ends. Paths of unbounded slack are
  # named, and the five worst of the rest are reported in full.
  set path_lines($side) {}
  foreach path_end [lrange $unbounded_ends($side) 0 9] {
    lappend path_lines($side) \
      "unbounded slack from [get_full_name [get_property $path_end startpoint]] to [get_full_name [$path_end pin]]"
  }
  if {[llength $unbounded_ends($side)] > 10} {
    lappend path_lines($side) "and [expr {[llength $unbounded_ends($side)] - 10}] more endpoints of unbounded slack"
  }
  sta::set_report_path_format full
  sta::redirect_string_begin
  sta::report_path_ends [lrange $finite_ends($side) 0 4]
  lappend path_lines($side) {*}[split [sta::redirect_string_end] \n]
  unset path_ends($side) finite_ends($side) unbounded_ends($side)

  # Hold the sums to the timer's own worst and total slack
  if {$unbounded($side,all) > 0} {
    lappend failures "$unbounded($side,all) $side endpoints with unbounded slack"
    continue
  }
  set timer_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set timer_total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($timer_worst - $worst($side,all)) > 0.01 || abs($timer_total - min(0.0, $total($side,all))) > 0.1} {
    lappend failures [format "%s sums (%.2f, %.2f) differ from the timer's (%.2f, %.2f)" $side \
      $worst($side,all) $total($side,all) $timer_worst $timer_total]
  }
}

# Tabulate slack by level
section "Slack by level (ps)"
set lines [list [format "%-10s %10s %12s %8s %10s %12s %8s %10s %10s" level "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing endpoints unbounded]]
foreach row $rows {
  set line [format "%-10s" $row]
  foreach side {max min} {
    if {$worst($side,$row) eq ""} {
      set shown -
    } else {
      set shown [format %.2f $worst($side,$row)]
    }
    append line [format " %10s %12.2f %8d" $shown $total($side,$row) $failing($side,$row)]
  }
  append line [format " %10d %10d" $endpoints(max,$row) [expr {$unbounded(max,$row) + $unbounded(min,$row)}]]
  lappend lines $line
}
report_lines $lines
foreach line $lines {
  puts "flat: $line"
}
foreach {side check} {max setup min hold} {
  if {$failing($side,all) > 0} {
    lappend failures [format "%s WNS %.2f ps at %d endpoints" $check $worst($side,all) $failing($side,all)]
  }
}

# Report the five worst setup and hold paths
foreach {side title} {max "Worst setup paths" min "Worst hold paths"} {
  section $title
  report_lines $path_lines($side)
}
progress "reported the five worst setup and hold paths"

# Count slew, capacitance and fanout violations
section "Slew, capacitance and fanout"
foreach {check title} {-max_slew slew -max_capacitance capacitance -max_fanout fanout} {
  set output [captured {report_check_types $check -violators}]
  set violations [regexp -all -line {\(VIOLATED\)} $output]
  report_lines [list "$title violations: $violations"]
  report_lines [split [string trim $output] \n]
  progress "$violations $title violations"
  if {$violations > 0} {
    lappend failures "$violations $title violations"
  }
}

# Gather clock-pin arrivals by clock, level and kind
section "Clock arrival at register and SRAM clock pins (ps, late rise)"
set lines [list [format "%-10s %-10s %-9s %6s %9s %9s %9s %8s" clock level kind pins min mean max skew]]
foreach clock [lsort [full_names [all_clocks]]] {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} continue
  array unset arrivals
  set unclocked 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ? "SRAM" : "register"}]
    lappend arrivals([level_of $pin],$kind) $arrival
    lappend arrivals(all,$kind) $arrival
    lappend arrivals(all,both) $arrival
  }
  if {$unclocked > 0} {
    lappend failures "$unclocked clock pins of $clock have no arrival"
  }
  foreach level [concat top $bank_instances all] {
    foreach kind {register SRAM both} {
      if {![info exists arrivals($level,$kind)]} continue
      set values $arrivals($level,$kind)
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set means($clock,$level,$kind) $mean
      lappend lines [format "%-10s %-10s %-9s %6d %9.2f %9.2f %9.2f %8.2f" $clock $level $kind [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }

  # Compare each bank's registers with the top's
  if {[info exists means($clock,top,register)]} {
    foreach instance $bank_instances {
      if {[info exists means($clock,$instance,register)]} {
        lappend lines [format "%-10s %s registers against the top's: mean %+.2f ps" $clock $instance \
          [expr {$means($clock,$instance,register) - $means($clock,top,register)}]]
      }
    }
  }
}
report_lines $lines
foreach line $lines {
  puts "flat: $line"
}
progress "reported clock arrivals"

# Check that every section reached the report
set required {Inputs "Parasitic annotation" Constraints "Slack by level (ps)" "Worst setup paths" "Worst hold paths"
  "Slew, capacitance and fanout" "Clock arrival at register and SRAM clock pins (ps, late rise)"}
set file [open $report_file]
set text [read $file]
close $file
foreach title $required {
  if {[string first "\n== $title\n" $text] < 0} {
    lappend failures "report section '$title' missing"
  }
}
if {[regexp -all {slack \((VIOLATED|MET)\)} $text] == 0} {
  lappend failures "report holds no path"
}

# Give the verdict
if {[llength $failures] > 0} {
  puts "flat: FAIL [join $failures {; }]"
  exit 1
}
puts "flat: PASS"
exit 0
