# Timing and slew ECO on the routed layout, second part: detailed routing
#
# Reads the repaired layout of flow/eco_repair.tcl, takes the wires off every net and routes the whole layout again
# from the guides of the repair's incremental global route. Keeping the untouched nets' wires stopped the router on
# pins without an access point (DRT-1231) in the first two tries of top-eco-4 and of top-eco-5, in top-eco-5 on pins
# of cells that the ECO had not changed, on nets that it had not touched, and in its second try 1 h 20 min in, at the
# third pass; the first route of the same layout (top-route-7, 1 h 42 min) met no such stop. Each try
# runs in a session of its own: a detailed_route that stops keeps its state in the session, and a second call there
# started from the first call's markers (top-eco-4: 5,391 and then 17,682 markers at a tenth of the first pass, which
# then held at about 18,000). When the router stops on a pin without an access point (DRT-1231), this script adds
# that pin's net to build/LEVEL/eco_more_nets.txt and exits with status 3; make then starts a new try, which takes
# the wires off those nets too. With every wire taken off, a try that stops so names no net that still has its wires,
# and the stage fails.

set corners {ss}
source [file dirname [info script]]/corners.tcl
puts "eco: $level, detailed routing"
read_db $out_dir/eco_repair.odb
set block [ord::get_db_block]

set touched_file $out_dir/eco_touched.txt
set more_file $out_dir/eco_more_nets.txt
set touched {}
set file [open $touched_file r]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend touched [string trim $line]
  }
}
close $file

# Take the wires off the nets that an earlier try named
set more {}
if {[file exists $more_file]} {
  set file [open $more_file r]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend more [string trim $line]
    }
  }
  close $file
}
set count 0
foreach name $more {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of $more_file is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: [llength $touched] touched nets without wires, and wires taken off $count of [llength $more] nets whose pins had no access point"

# Take the wires off every other net, so that the router routes the whole layout from the guides
set all_count 0
if {[llength $touched] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_count
    }
  }
  puts "eco: wires taken off $all_count more nets; the whole layout is routed again from the guides"
}

if {[llength $touched] > 0 || [llength $more] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set errors [join [lsearch -all -inline [split $output "\n"] {*ERROR*}] " "]
    puts "eco: detailed_route stopped: $message $errors"
    if {![string match "*DRT-1231*" "$message $errors"]} {
      error "eco: detailed routing failed: $message"
    }
    set found {}
    foreach word [split [regsub -all {[(),:\s]+} "$message $errors" " "] " "] {
      set iterm [$block findITerm $word]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $word]]
      }
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set name [$net getName]
      if {$name in $touched || $name in $more || $name in $found} continue
      lappend found $name
    }
    if {[llength $found] == 0} {
      error "eco: the router named no pin of a net that still had its wires: $message $errors"
    }
    set file [open $more_file a]
    foreach name $found {
      puts $file $name
    }
    close $file
    puts "eco: [llength $found] more nets whose pins had no access point, for the next try: [join $found { }]"
    exit 3
  }
  puts "eco: detailed_route done"
} else {
  puts "eco: nothing to repair, the routed layout stands"
}

report_design_area
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"
