# Brodick-RMC pin plan

# Find the bank columns in um
set block [ord::get_db_block]
set columns {}
set pll_box ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } elseif {[[$inst getMaster] getName] eq $pll_master} {
    set pll_box $box
  }
}
set columns [lsort -real -index 0 $columns]
lassign [lindex $columns 0] bank0_west bank0_east
lassign [lindex $columns 1] bank1_west bank1_east
lassign [lindex $columns 2] bank2_west bank2_east
lassign [lindex $columns 3] bank3_west bank3_east
set bank3_middle [expr {($bank3_west + $bank3_east) / 2}]
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_north [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Find the PLL keep-out's north and east edges
set keep_out_east [expr {[ord::dbu_to_microns [$pll_box xMax]] + $pll_keep_out}]
set keep_out_north [expr {[ord::dbu_to_microns [$pll_box yMax]] + $pll_keep_out}]

# DDR ports over their banks, migration ports over the middle channel, fabric input over bank 3's east half. The
# fabric input's range reached the east margin at first, where its wires could not cross the row on M7 over a bank
# and 21 of them ran down the margin's edge column on M3 and M5 once the margin was closed to them.
set middle [expr {($bank1_east + $bank2_west) / 2}]
set pin_plan [list \
  top:$bank0_west-$bank0_east {ddr0_*} \
  top:$bank1_west-[expr {$middle - 25}] {ddr1_*} \
  top:[expr {$middle - 25}]-[expr {$middle + 25}] {mig_*} \
  top:[expr {$middle + 25}]-$bank2_east {ddr2_*} \
  top:$bank3_west-$bank3_middle {ddr3_*} \
  top:$bank3_middle-$bank3_east {fab_in_*} \
  bottom:$bank1_west-$bank2_east {host_rd_* host_wr_*} \
  bottom:$bank3_middle-$die_east {fab_out_*} \
  bottom:$keep_out_east-[expr {$keep_out_east + 10}] {core_clk_out} \
  left:$keep_out_north-[expr {$die_north - $north_margin}] {ref_clk ref_rst_n axi_* rst_n scan_* test_mode}]
