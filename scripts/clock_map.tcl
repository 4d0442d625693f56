# Clock arrivals at the top, by place: a report for reading the tree, not a check.
# Writes build/diag/clock_map_ss.csv (every register clock pin with its cell, place, late rising arrival and clock)
# and build/diag/clock_cells_ss.csv (every buffer, inverter and clock gate on a clock net, with its input and
# output arrivals and fanout) from the finished top at SS with its extraction and the functional constraints.
# Run: BANK_VIEWS=build/remap_bank/views LEVEL=brodick_rmc openroad -threads 2 -no_splash -exit scripts/clock_map.tcl
# then python3 scripts/clock_map_summary.py.
set corners {ss}
source flow/corners.tcl
foreach file [list $out_dir/final.odb $out_dir/final_ss.spef] {
  if {![file readable $file]} {
    error "clock-map: missing $file"
  }
}
read_db $out_dir/final.odb
read_spef -corner ss $out_dir/final_ss.spef
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
file mkdir build/diag

set file [open build/diag/clock_map_ss.csv w]
puts $file "inst,master,x,y,arrival,clock"
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [$db_inst getLocation] x y
  set arrival [get_property $pin arrival_max_rise]
  puts $file [join [list [get_full_name $inst] [[$db_inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    $arrival [get_full_name [get_property $pin clocks]]] ,]
}
close $file

set block [ord::get_db_block]
set file [open build/diag/clock_cells_ss.csv w]
puts $file "inst,master,x,y,in_arrival,out_arrival,fanout"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set in_arrival [get_property [get_pins [$inst getName]/$input] arrival_max_rise]
  set out_arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  puts $file [join [list [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $in_arrival $out_arrival \
    [llength [$net getITerms]]] ,]
}
close $file
puts "clock-map: wrote build/diag/clock_map_ss.csv and build/diag/clock_cells_ss.csv"
