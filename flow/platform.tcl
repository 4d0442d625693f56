# ASAP7 views for OpenROAD

set level $::env(LEVEL)
source [file dirname [info script]]/$level.tcl
set out_dir build/$level
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_pitch 0.048

# Read technology and cell layouts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach view $extra_lefs {
  read_lef $view
}

# Read slow-corner timing, cells before macros so that ps and fF stay the units
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach view $black_box_libs {
  read_liberty $view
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

# Instance names of one master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Width and height of a master in um
proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Give each pin group of the plan its edge segment
proc apply_pin_plan {} {
  foreach {region patterns} $::pin_plan {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    set_io_pin_constraint -region $region -pin_names $names
  }
}
