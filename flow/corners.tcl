# Timing corners for the back end

# The placement stages read SS alone through platform.tcl, which can't take a second corner once its libraries are
# read. The stages after scan start from a database, so they need no LEF and read each corner's Liberty here.
set level $::env(LEVEL)
source [file dirname [info script]]/$level.tcl
source [file dirname [info script]]/${level}_backend.tcl
set out_dir build/$level

# A level may add steps to the back-end stages in a file of its own, as procedures that the stages call by name
proc run_hook {name} {
  if {[llength [info procs ::$name]] > 0} {
    puts "hook: $name"
    uplevel #0 $name
  }
}
if {[file exists [file dirname [info script]]/${level}_hooks.tcl]} {
  source [file dirname [info script]]/${level}_hooks.tcl
}
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read cells and then macros for each corner, so that ps and fF stay the units
define_corners {*}$corners
source $platform/liberty_suppressions.tcl

# The FF files of the SIMPLE group are a later release, with arcs split by condition that the SS files lack. OpenSTA
# warns once for each such arc (STA-1111) and keeps the split arcs.
suppress_message STA 1111
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }

  # The macros have one typical view, which the SDC derates by 10%.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  # Hardened blocks and the PLL have a view for each corner
  if {[info exists black_box_corner_libs]} {
    foreach view [dict get $black_box_corner_libs $corner] {
      read_liberty -corner $corner $view
    }
  }
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set output [utl::teeStringEnd]
  set warnings [regexp -all -line {^(\[WARNING|Warning)} $output]
  if {$warnings > 0} {
    error "$sdc gave $warnings warnings"
  }
}

# Stop on unconstrained endpoints, missing delays or clocks and loops.
# An endpoint listed in asynchronous_endpoints may stay unconstrained, since no path starts at its source.
proc check_constraints {} {
  if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found constraint problems"
  }
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints]
  set output [utl::teeStringEnd]
  if {!$clean} {
    set allowed [expr {[info exists ::asynchronous_endpoints] ? $::asynchronous_endpoints : {}}]
    set others {}
    foreach line [split $output "\n"] {
      if {![regexp {^\s+(\S+)\s*$} $line -> pin]} continue
      if {[lsearch -exact $allowed $pin] < 0} {
        lappend others $pin
      }
    }
    if {[llength $others] > 0 || ![regexp {unconstrained endpoint} $output]} {
      error "check_setup found [llength $others] unconstrained endpoints that are not asynchronous"
    }
    puts "constraints: [llength $allowed] asynchronous endpoints left unconstrained"
  }
  puts "constraints: check_setup clean"
}
