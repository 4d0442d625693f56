# Brodick-RMC top, tree stage (hook tree_before_build)

# Keep every clock sink in the band and the channel under the bank row.
# Timing-driven placement drew about 40 registers of the migration return port (ret_copy_data) up the middle channel
# towards the mig_* pins, as far as 289 um, beside the soft blockage over the bank row. The tree builder centres
# its root on the box around its sinks, so its root buffer stood at 145 um in that 10 um channel, and the upper
# clock nets ran through it: in the global routes the registers' latency rose from about 570 ps to up to 850 ps,
# and setup fell to -159 ps (top-groute-3). Each such register, and any other cell with a clock pin north of the
# bank row's south edge, is moved straight down into the channel under the bank row and legalized there. Its data
# wire to the north pin is then about 170 um longer, against a 400 ps port budget, and its loads in the band are
# nearer.
set block [ord::get_db_block]
set row_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set y [[$inst getBBox] yMin]
  if {$row_south eq "" || $y < $row_south} {
    set row_south $y
  }
}
if {$row_south eq ""} {
  error "tree: no $bank_master instance found"
}
set target_y [expr {$row_south - [ord::microns_to_dbu 3.0]}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[$inst getPlacementStatus] eq "LOCKED" || [$inst getPlacementStatus] eq "FIRM"} continue
  lassign [$inst getLocation] x y
  if {$y < $row_south} continue
  $inst setLocation $x $target_y
  incr moved
}
puts "tree: $moved clock sinks moved from north of the bank row's south edge into the channel under it"
if {$moved > 0} {
  detailed_placement
}

# Buffer the constant nets again for the moved registers and the clock multiplexers.
# The functional constraints hold scan_en and test_mode at 0, and repair leaves a constant net alone in every
# later stage, so the scan enable kept its buffers at the moved registers' old places (866 ps of slew at their
# SE pins in top-route-1) and test_mode reached the clock multiplexers with 724 ps. Both cases are lifted here
# for one repair with the scan stage's fanout limit.
set constant_ports [get_ports [list $scan_enable_port test_mode]]
unset_case_analysis $constant_ports
set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_um
set_case_analysis 0 $constant_ports
detailed_placement
puts "tree: scan enable and test mode buffered again"
