# Tests of the scan order around synchronizers (flow/scan_order.tcl) on the cases tests/cases/stitch_*.tcl.
# A case gives chains and pairs, and either the chains expected after ordering, whose input must show a fault
# before ordering and none after, or error_expected, a pattern of the error that ordering must raise.
# Usage: tclsh scripts/stitch_order_test.tcl

source [file join [file dirname [info script]] .. flow scan_order.tcl]

set cases [lsort [glob -nocomplain [file join [file dirname [info script]] .. tests cases stitch_*.tcl]]]
if {[llength $cases] == 0} {
  puts "stitch-order: FAIL no cases in tests/cases/stitch_*.tcl"
  exit 1
}
set failed 0
set failed_cases 0
foreach case $cases {
  set name [file rootname [file tail $case]]
  set failed_before $failed
  set box [interp create]
  $box eval [list source $case]
  foreach var {chains pairs} {
    if {![$box eval [list info exists $var]]} {
      puts "stitch-order: FAIL $name sets no $var"
      incr failed
    }
  }
  set chains [$box eval {set chains}]
  set pairs [$box eval {set pairs}]
  if {[$box eval {info exists error_expected}]} {
    set pattern [$box eval {set error_expected}]
    if {[catch {scan_keep_synchronisers $chains $pairs} message]} {
      if {[string match $pattern $message]} {
        puts "stitch-order: $name refused as expected: $message"
      } else {
        puts "stitch-order: FAIL $name raised '$message', not one matching '$pattern'"
        incr failed
      }
    } else {
      puts "stitch-order: FAIL $name was ordered, but should be refused"
      incr failed
    }
  } elseif {[$box eval {info exists expected}]} {
    set expected [$box eval {set expected}]
    set before [scan_synchroniser_faults $chains $pairs]
    if {[llength $before] == 0} {
      puts "stitch-order: FAIL $name: the fault check finds nothing in the input order"
      incr failed
    } else {
      puts "stitch-order: $name input: [join $before {; }]"
    }
    if {[catch {scan_keep_synchronisers $chains $pairs} ordered]} {
      puts "stitch-order: FAIL $name: ordering raised '$ordered'"
      incr failed
    } else {
      set after [scan_synchroniser_faults $ordered $pairs]
      if {[llength $after] > 0} {
        puts "stitch-order: FAIL $name: after ordering [join $after {; }]"
        incr failed
      }
      if {$ordered ne $expected} {
        puts "stitch-order: FAIL $name: ordered {$ordered}, expected {$expected}"
        incr failed
      } elseif {[llength $after] == 0} {
        puts "stitch-order: $name ordered as expected"
      }
    }
  } else {
    puts "stitch-order: FAIL $name sets neither expected nor error_expected"
    incr failed
  }
  interp delete $box
  if {$failed > $failed_before} {
    incr failed_cases
  }
}
if {$failed > 0} {
  puts "stitch-order: FAIL $failed_cases of [llength $cases] cases"
  exit 1
}
puts "stitch-order: [llength $cases] of [llength $cases] cases pass"
