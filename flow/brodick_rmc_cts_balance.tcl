# Brodick-RMC top, clock stage (hook cts_balance)

# Time the forwarded clock's budgets at each corner (flow/brodick_rmc_lib_forwarded_clock.tcl)
restate_forwarded_budgets $forwarded_clock $clock_name

# Report the trunk as the constraints time it
#
# The tree stage balanced the taps and fed the banks and core_clk_out with placement parasitics and the clocks
# propagated by hand. This reports the same figures once the constraints have been read with the tree built, so that
# the two can be compared before repair changes the tree's loads.
source [file dirname [info script]]/brodick_rmc_tree_trunk.tcl
set block [ord::get_db_block]

# Report each tap's registers
set all_registers {}
foreach buffer [$block getInsts] {
  if {![string match trunk_buffer_tap_* [$buffer getName]]} continue
  set registers [registers_below [[$buffer findITerm Y] getNet]]
  if {[llength $registers] == 0} {
    error "cts: no register below [$buffer getName]"
  }
  lappend all_registers {*}$registers
  puts [format "cts: %s, %d registers, mean arrival %.1f ps" [$buffer getName] [llength $registers] \
    [mean_arrival $registers]]
}
if {[llength $all_registers] == 0} {
  error "cts: no trunk tap found"
}
set register_mean [mean_arrival $all_registers]
set arrivals [lmap name $all_registers {arrival $name/CLK}]
puts [format "cts: %d registers from %.1f to %.1f ps, mean %.1f ps" [llength $all_registers] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]

# Report the port registers against the mean
set port_registers {}
set trunk_set [dict create {*}[concat {*}[lmap name $all_registers {list $name 1}]]]
foreach name [port_registers [list $scan_enable_port test_mode]] {
  if {[dict exists $trunk_set $name]} {
    lappend port_registers $name
  }
}
set offsets [lmap name $port_registers {expr {[arrival $name/CLK] - $register_mean}}]
set port_mean [mean_arrival $port_registers]
puts [format "cts: %d port registers from %+.1f to %+.1f ps of the mean, their own mean %.1f ps" \
  [llength $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $port_mean]

# Report the banks' registers against the mean
set insertion [bank_insertion $early_clock_view $early_clock_pin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $early_clock_master} continue
  set pin_arrival [arrival [$inst getName]/$early_clock_pin]
  puts [format "cts: %s clock pin at %.1f ps, its registers %+.1f ps from the mean" [$inst getName] $pin_arrival \
    [expr {$pin_arrival + $insertion - $register_mean}]]
}

# Report the forwarded clock against the port registers
foreach bterm [$block getBTerms] {
  set cell [$block findInst [$bterm getName]_buffer]
  if {$cell eq "NULL"} continue
  puts [format "cts: %s leaves at %.1f ps, %+.1f ps from the port registers' mean" [$bterm getName] \
    [arrival [$cell getName]/Y] [expr {[arrival [$cell getName]/Y] - $port_mean}]]
}
