# Brodick-RMC top, tree stage (hook tree_before_build)

# Spread the north pins evenly over their ranges of the pin plan, on the M7 tracks that the supply straps leave free.
# The pin placer packs each range's pins together near their logic, up to 63 pins in 8 um, more than the M7 tracks
# over a bank carry there, and global routing took 250 of the 435 wires between pin and band buffer round the
# banks on M2 to M4 instead (fab_in_data to the pass-through -97 ps, top-groute-13). The pins move before the port
# wires below are built to them.
source [file join [file dirname [info script]] pins_brodick_rmc.tcl]
source [file join [file dirname [info script]] brodick_rmc_tree_trunk.tcl]
set tech_m7 [[ord::get_db_tech] findLayer $pin_ver_layer]
set pin_width [$tech_m7 getWidth]
set pin_depth [ord::microns_to_dbu 0.069]
set die_top [[$block getDieArea] yMax]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $tech_m7 || [$sbox yMax] < $die_top - $pin_depth} continue
      lappend straps [list [expr {[$sbox xMin] - [$tech_m7 getSpacing]}] [expr {[$sbox xMax] + [$tech_m7 getSpacing]}]]
    }
  }
}
set tracks [[$block findTrackGrid $tech_m7] getGridX]
set spread 0
foreach {region patterns} $pin_plan {
  if {![regexp {^top:([0-9.]+)-([0-9.]+)$} $region -> west east]} continue
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set free {}
  foreach x $tracks {
    if {$x - $pin_width / 2 < [ord::microns_to_dbu $west] || $x + $pin_width / 2 > [ord::microns_to_dbu $east]} continue
    set clear 1
    foreach strap $straps {
      if {$x + $pin_width / 2 > [lindex $strap 0] && $x - $pin_width / 2 < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  if {[llength $free] < 2 * [llength $names]} {
    error "tree: [llength $free] free M7 tracks for [llength $names] pins in $region"
  }
  set index 0
  foreach name [lsort -dictionary $names] {
    set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / [llength $names])}]]
    place_pin -pin_name $name -layer $pin_ver_layer -pin_size [list [ord::dbu_to_microns $pin_width] 0.069] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$die_top - $pin_depth / 2}]]]
    incr index
    incr spread
  }
}
puts "tree: $spread north pins spread over their ranges"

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

# Take the repair buffers out of the channels and margins north of the row's south edge.
# Repair put 861 buffers on the north ports' wires there (top-groute-5), and their M1 pins kept those wires on M2 to
# M6 in the channels. The north ports are buffered again below, at their pins and in the band, so that their wires
# cross the row on M7.
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set y [[$inst getBBox] yMax]
  if {$row_top eq "" || $y > $row_top} {
    set row_top $y
  }
}
set channel_floor [expr {$row_south + [ord::microns_to_dbu 2.0]}]
set channel_buffers {}
set channel_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  if {[[$inst getBBox] yMin] < $channel_floor} continue
  if {[string match TAPCELL* [$master getName]]} continue
  if {[string match BUF* [$master getName]]} {
    lappend channel_buffers [$inst getName]
  } else {
    lappend channel_cells $inst
  }
}
if {[llength $channel_buffers] > 0} {
  remove_buffers {*}$channel_buffers
}
foreach inst $channel_cells {
  lassign [$inst getLocation] x y
  $inst setLocation $x $target_y
}
puts "tree: [llength $channel_buffers] repair buffers taken out of the channels, [llength $channel_cells] gates moved under the row"

# Stand each pass-through flop under its own pin, the first stage in the channel under the row and the second in
# the bottom rows at the fab_out pins, then lock both. The fab_in wires then cross bank 3 straight down on M7.
# With the first stage in the east margin, those wires had to run east over bank 3, which leaves no horizontal
# layer to the top, and global routing overflowed 36,637 times there (top-groute-8).
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc stage_port {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {^u_passthrough\.stage_(data|valid)} $name {fab_in_\1} name
  return [[ord::get_db_block] findBTerm [string range $name 0 end-4]]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_stage [instances_matching $passthrough_first_stage]
set index 0
foreach inst $first_stage {
  set port [stage_port $inst]
  if {$port eq "NULL"} {
    error "tree: no port for [$inst getName]"
  }
  set box [$port getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$target_y - ($index % 8) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
set second_stage [instances_matching $passthrough_second_stage]
set index 0
foreach inst $second_stage {
  set port [stage_port $inst]
  if {$port eq "NULL"} {
    error "tree: no port for [$inst getName]"
  }
  set box [$port getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + (2 + $index % 8) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}

# Stand each scan-out retiming flop at its pin on the west edge. Placement put those of banks 2 and 3 near their
# banks' scan outputs, up to 360 um from the pin, and the wire after the flop missed the 500 ps output budget by
# 200 ps (top-groute-13). The wire before it has the whole period.
set retiming [instances_matching $scan_out_retiming]
foreach inst $retiming {
  set port [[ord::get_db_block] findBTerm [string range [string map {\\ {}} [$inst getName]] 0 end-4]]
  if {$port eq "NULL"} {
    error "tree: no port for [$inst getName]"
  }
  set box [$port getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation [$core xMin] $pin_y
  $inst setPlacementStatus PLACED
  # The cells between the flop and its port follow it: the flop has only an inverted output, and the inverter after
  # it, left where placement put it near the bank, took the wire out and back again (scan_out[13] -402 ps on the
  # global routes of top-groute-15)
  set net [[$inst findITerm QN] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} {
      error "tree: [$net getName] from [$inst getName] has [llength $loads] loads on its way to [$port getName]"
    }
    set cell [[lindex $loads 0] getInst]
    $cell setLocation [$core xMin] $pin_y
    $cell setPlacementStatus PLACED
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
  }
}

# The retiming flops stay unlocked, since repair upsizes them, and a locked flop that grows overlaps its neighbour
detailed_placement
foreach inst [concat $first_stage $second_stage] {
  $inst setPlacementStatus LOCKED
}
puts "tree: [llength $first_stage] first-stage and [llength $second_stage] second-stage pass-through flops under their pins"
puts "tree: [llength $retiming] scan-out retiming flops at their pins"

# Take out the repair buffers that chain from each port, which placement put where the port's logic first stood.
# Each buffer on a net of one load is dissolved in the database, its far net's pins joined to its near net.
# remove_buffers leaves a buffer that touches a port.
proc dissolve_buffer {inst near_pin far_pin} {
  set near [[$inst findITerm $near_pin] getNet]
  set far [[$inst findITerm $far_pin] getNet]
  foreach iterm [$far getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $near
    }
  }
  foreach bterm [$far getBTerms] {
    $bterm disconnect
    $bterm connect $near
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $far
}
set chain_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  while {[llength [$net getBTerms]] == 1} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} break
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "LOCKED"} break
    if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "A"} {
      dissolve_buffer $inst A Y
    } elseif {[$bterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "Y"} {
      dissolve_buffer $inst Y A
      set net [$bterm getNet]
    } else {
      break
    }
    incr chain_buffers
  }
}
puts "tree: $chain_buffers repair buffers taken off the ports' wires"

# Buffer every port, with scan enable and test mode freed from their case analysis so that they get one too
set constant_ports [get_ports [list $scan_enable_port test_mode]]
unset_case_analysis $constant_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Stand each port's buffer at its pin, inside the core
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}
set inset [ord::microns_to_dbu 0.5]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  set box [$bterm getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "tree: $port_buffers port buffers stood at their pins"

# buffer_ports passes clock inputs by, so ref_clk met the PLL and the reference registers straight from its pin
# (top-signoff-4). It gets a port buffer at its pin like every other port. The PLL's reference input and the
# reference tree both hang on the buffer, so that the divider and enable registers keep their timing to the PLL.
foreach port $unbuffered_clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name ${port}_port_buffer
  puts "tree: $port buffered at its pin"
}

# Delay the scan clock on its way into the AXI and reference clock multiplexers. In shift the scan clock reaches all
# three trees through their multiplexers, and without a line it reached the PLL's divider and enable registers on the
# reference tree 545 ps ahead of the port registers' mean on the core trunk (top-signoff-4, at most 500 ps); on the
# global routes of top-groute-17 the AXI registers came 645 ps ahead. The lines stand on the multiplexers' scan inputs,
# which only shift selects. Behind the multiplexers they also delayed axi_aclk and ref_clk in functional mode, and the
# AXI registers sat about 850 ps behind their multiplexer (top-groute-18), which the AXI master sees at the axi_aclk
# pin. The global routing stage lengthens each line on the global routes.
foreach {mux_cell line_name line_buffers} $shift_delay_lines {
  set mux [$block findInst $mux_cell]
  if {$mux eq "NULL"} {
    error "tree: no clock multiplexer $mux_cell"
  }
  lassign [$mux getLocation] line_x line_y
  # Each buffer joins the line between its last buffer and the multiplexer
  for {set k 0} {$k < $line_buffers} {incr k} {
    insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins $mux_cell/$shift_delay_pin] \
      -location [list [ord::dbu_to_microns $line_x] [ord::dbu_to_microns $line_y]] -buffer_name ${line_name}_ \
      -net_name ${line_name}_net_
  }
  set line [delay_line $mux]
  if {[llength $line] != $line_buffers} {
    error "tree: found [llength $line] buffers on the scan input of $mux_cell, not $line_buffers"
  }
  puts "tree: $line_buffers [string map {_ASAP7_75t_R {}} $shift_delay_cell] on the scan input of $mux_cell"
}

# Carry each north port between the band and its pin buffer on one wire over the row.
# The wire is driven by a strong buffer at either end and kept out of repair, which would split it into the
# channels again. The placement estimate takes the platform's average wire resistance (32 ohm/um) for it, where M7
# has 12.5, so its delay reads about three times too long until global routing.
set long_wires 0
set tied_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] < $row_top} continue
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set wire [[$buffer findITerm Y] getNet]
  } else {
    set wire [[$buffer findITerm A] getNet]
  }
  set count 0
  set band_loads 0
  foreach iterm [$wire getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lassign [[$iterm getInst] getLocation] x y
    incr count
    if {$y < $row_south} {
      incr band_loads
    }
  }
  if {$count == 0 || $band_loads == 0} continue
  set driver [$wire getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend tied_ports [$bterm getName]
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    $buffer swapMaster [[ord::get_db] findMaster $long_wire_buffer_cell]
  }
  # The band buffer stands straight below the pin, under the row, so that the long wire runs only up over the row
  # on M7 and its run along the band is an ordinary net that repair buffers. With the band buffer at the port's
  # loads or driver, a long wire from the band under bank 2 to a pin over bank 3 took 346 um of M3 up a channel and
  # 656 ps (top-groute-9).
  set pin_box [$bterm getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set band_x [ord::dbu_to_microns $pin_x]
  set band_y [ord::dbu_to_microns $target_y]
  set index $long_wires
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $long_wire_buffer_cell -net [get_nets [$wire getName]] -location [list $band_x $band_y] \
      -buffer_name north_band_buffer_$index -net_name north_band_net_$index
  } else {
    # Outputs that share a driver, such as the DDR resets, get a band buffer each
    insert_buffer -buffer_cell $long_wire_buffer_cell -load_pins [get_pins [$buffer getName]/A] \
      -location [list $band_x $band_y] -buffer_name north_band_buffer_$index -net_name north_port_wire_$index
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set long_wire [[$buffer findITerm Y] getNet]
  } else {
    set long_wire [[$buffer findITerm A] getNet]
  }
  $long_wire setDoNotTouch 1
  incr long_wires
}
puts "tree: $long_wires north port wires carried over the row between a pin buffer and a band buffer"
puts "tree: [llength $tied_ports] north outputs driven by tie cells left as they are ([join $tied_ports {, }])"
detailed_placement

# Buffer the constant nets again for the moved registers and the clock multiplexers.
# The functional constraints hold scan_en and test_mode at 0, and repair leaves a constant net alone in every
# later stage, so the scan enable kept its buffers at the moved registers' old places (866 ps of slew at their
# SE pins in top-route-1) and test_mode reached the clock multiplexers with 724 ps. Both cases are lifted here
# for one repair with the scan stage's fanout limit.
set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_um
set_case_analysis 0 $constant_ports
detailed_placement
puts "tree: scan enable and test mode buffered again"

# Core clock trunk
#
# The clock mux drives a line of buffers to the middle of the band, and from there a binary split with equal
# branches at each level feeds the taps, one in the middle of each column of the band. Each register, lockup latch
# and clock gate is moved to the tap of its column, and the tree builder then builds only below the taps. Registers
# and clock gates hang on separate tap nets, so that the tree stage's balancing can pad each kind by its own delay.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set root_iterm [[$block findInst [lindex $clock_root_pin 0]] findITerm [lindex $clock_root_pin 1]]
set root_net [$root_iterm getNet]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the root net's sinks. The stage has already taken the SRAMs and banks off it.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {$iterm ne $root_iterm} {
    lappend sinks $iterm
  }
}
# The columns and the trunk's row follow the band's registers. The scan-out retiming flops stand at their pins on
# the west edge; counted, they stretched the first column to the die's edge and moved every tap (top-groute-14).
# They hang on the first column's tap like any register west of it.
set sum_y 0
set sink_x {}
set box_sinks 0
foreach iterm $sinks {
  if {[lsearch -exact $retiming [$iterm getInst]] >= 0} continue
  incr box_sinks
  lassign [inst_centre [$iterm getInst]] x y
  set sum_y [expr {$sum_y + $y}]
  lappend sink_x $x
}
set x_min [tcl::mathfunc::min {*}$sink_x]
set x_max [tcl::mathfunc::max {*}$sink_x]
set trunk_y [expr {$sum_y / $box_sinks}]

# Keep the trunk's row clear of the macros in the band. At the sinks' mean it ran along the staging SRAMs' north
# edge, whose obstruction takes M1 to M4, and the router took its spans around them on M5 (a 96 um span took
# 200 um of wire and 75 ps, top-groute-9). The row moves north past any macro under the trunk's reach that comes
# within the clearance, and stays that far south of the bank row.
set clearance [expr {int($trunk_macro_clearance_um * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $bank_master} continue
  set box [$inst getBBox]
  if {[$box xMax] < $x_min || [$box xMin] > $x_max} continue
  if {[$box yMin] - $clearance < $trunk_y && [$box yMax] + $clearance > $trunk_y} {
    set trunk_y [expr {[$box yMax] + $clearance}]
  }
}
if {$trunk_y > $row_south - $clearance} {
  error "tree: no row for the trunk between the band's macros and the bank row"
}
set column_width [expr {($x_max - $x_min) / double($trunk_taps)}]
set trunk_levels [expr {int(round(log($trunk_taps) / log(2)))}]
if {1 << $trunk_levels != $trunk_taps} {
  error "tree: trunk_taps must be a power of two, not $trunk_taps"
}
puts [format "tree: %d sinks on %s, trunk at y %.1f um, %d columns of %.1f um from x %.1f um" \
  [llength $sinks] [$root_net getName] [expr {$trunk_y / $dbu}] $trunk_taps \
  [expr {$column_width / $dbu}] [expr {$x_min / $dbu}]]

# Keep trunk buffers off the macros and out of the PLL keep-out
set blocked {}
set clearance [expr {int(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {[$inst getName] eq "u_pll" ? int($pll_keep_out * $dbu) : $clearance}]
  lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc clear_spot {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# Place one trunk buffer driven by the given net, and return its output net
set ::trunk_buffers {}
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master trunk_buffer_$name]
  set net [odb::dbNet_create $block trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [clear_spot $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  return $net
}

# Run the line from the clock mux up to the trunk and east to the middle, a buffer every span at most
set span [expr {$trunk_span_um * $dbu}]
lassign [inst_centre [$root_iterm getInst]] mux_x mux_y
set middle_x [expr {($x_min + $x_max) / 2.0}]
set rise [expr {abs($trunk_y - $mux_y)}]
set line_length [expr {$rise + abs($middle_x - $mux_x)}]
set segments [expr {int(ceil($line_length / $span))}]
set net $root_net
for {set k 0} {$k < $segments} {incr k} {
  set along [expr {$line_length * $k / $segments}]
  if {$along <= $rise} {
    set x $mux_x
    set y [expr {$mux_y + ($trunk_y >= $mux_y ? $along : -$along)}]
  } else {
    set x [expr {$mux_x + ($middle_x >= $mux_x ? 1 : -1) * ($along - $rise)}]
    set y $trunk_y
  }
  set net [trunk_buffer line_$k $x $y $net]
}
puts [format "tree: trunk line of %.0f um with %d buffers" [expr {$line_length / $dbu}] $segments]

# Split the trunk level by level. Every branch of a level has the same length and the same buffers, and starts
# beside its sibling, so that the net ahead of a split carries two equal loads.
set nodes [list [list $middle_x $net ""]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set reach [expr {$column_width * $trunk_taps / double(1 << ($level + 2))}]
  set segments [expr {max(1, int(ceil($reach / $span)))}]
  set children {}
  foreach node $nodes {
    lassign $node x input path
    foreach {side sign} {w -1 e 1} {
      set net $input
      for {set k 0} {$k < $segments} {incr k} {
        set net [trunk_buffer $path${side}_$k [expr {$x + $sign * $reach * $k / $segments}] $trunk_y $net]
      }
      lappend children [list [expr {$x + $sign * $reach}] $net $path$side $input]
    }
  }
  set nodes $children
  puts [format "tree: trunk level %d, %d branches of %.0f um with %d buffers each" \
    $level [llength $nodes] [expr {$reach / $dbu}] $segments]
}

# Hang a register tap on the end of each branch and, where the column holds clock gates, a gate tap on its start.
# The gate taps start a stage earlier, since their registers sit behind the gates and a second tree.
set nodes [lsort -real -index 0 $nodes]
set tap_nets {}
foreach node $nodes {
  lassign $node x input path branch_input
  set column [lsearch -exact $nodes $node]
  set registers [trunk_buffer tap_${column}_registers $x $trunk_y $input]
  set gates ""
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] sink_x
    set index [expr {min($trunk_taps - 1, max(0, int(($sink_x - $x_min) / $column_width)))}]
    if {$index != $column} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      if {$gates eq ""} {
        set gates [trunk_buffer tap_${column}_gates $x $trunk_y $branch_input]
      }
      set net $gates
    } else {
      set net $registers
    }
    $iterm disconnect
    $iterm connect $net
  }
  foreach net [list $registers $gates] {
    if {$net ne ""} {
      lappend tap_nets [$net getName]
    }
  }
  puts [format "tree: tap %d at x %.1f um, %d registers, %d gates" $column [expr {$x / $dbu}] \
    [expr {[llength [$registers getITerms]] - 1}] [expr {$gates eq "" ? 0 : [llength [$gates getITerms]] - 1}]]
}
if {[llength [$root_net getITerms]] != 2} {
  error "tree: [$root_net getName] still drives [expr {[llength [$root_net getITerms]] - 1}] pins besides the trunk"
}

# Legalize the trunk and lock it
detailed_placement
foreach inst $::trunk_buffers {
  $inst setPlacementStatus LOCKED
}
puts "tree: [llength $::trunk_buffers] trunk buffers placed and locked"

# Build trees only below the taps and the clock gates. A gated net that is not listed gets no tree.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Add every other net that reaches a register or latch clock pin, such as the AXI and reference trees behind
# their clock muxes, since with a list of nets the tree builder builds nothing on a net that is left off it.
set other_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $clock_nets || [$net getName] eq [$root_net getName]} continue
    lappend clock_nets [$net getName]
    incr other_nets
  }
}
puts "tree: $other_nets nets off the trunk reach clock pins and are built too"

# The tree builder looks each name up as written, so the list goes in as plain words without Tcl's quoting.
set ::clock_tree_options [concat $::clock_tree_options [list -clk_nets [join $clock_nets]]]
puts "tree: tree builder runs on [llength $clock_nets] nets"
