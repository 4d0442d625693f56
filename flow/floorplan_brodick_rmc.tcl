# Brodick-RMC outline and macros

# Size the die around the bank row and the band
lassign [master_size $bank_master] bank_width bank_height
set banks [instances_of $bank_master]
set row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel_width}]
set die_width [expr {$row_width + 2 * $side_margin}]
set die_height [expr {$band_height + $channel_width + $bank_height + $north_margin}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Stand the banks in a row above the band
set bank_y [expr {$band_height + $channel_width}]
set x $side_margin
foreach bank $banks {
  place_macro -macro_name $bank -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width + $channel_width}]
}

# Keep the top's logic in the band and the channel under the bank row.
# Left open, the placer drew 2,700 cells towards the north pins into the 5 um margin over the banks and the 10 um
# channels between them, and their wires overflowed those strips in global routing (157,000 overflows, most of
# them on M2 and M3 over the banks). The blockage is soft, so that repair buffers on the wires across the bank
# row can still be legalized into the channels and margins.
set block [ord::get_db_block]
set row_south [ord::microns_to_dbu $bank_y]
set bank_row [odb::dbBlockage_create $block 0 $row_south [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
$bank_row setSoft

# Put the PLL in the south-west corner of the core
set pll [lindex [instances_of $pll_master] 0]
place_macro -macro_name $pll -location [list $core_margin $core_margin] -orientation R0
set pll_box [[$block findInst $pll] getBBox]

# Keep cells out of the PLL and its margin
set margin [ord::microns_to_dbu $pll_keep_out]
set keep_out_east [expr {[$pll_box xMax] + $margin}]
set keep_out_north [expr {[$pll_box yMax] + $margin}]
odb::dbBlockage_create $block 0 0 $keep_out_east $keep_out_north

# Start the rows beside the keep-out at its east edge.
# The blockage alone leaves those rows under it, and tapcell would put end caps and taps there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_out_north} continue
  set site [$row getSite]
  set step [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(double($keep_out_east - [$box xMin]) / $step)) * $step}]
  set sites [expr {([$box xMax] - $start) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $step
}

# Block signal routing over the PLL on every layer, leaving its north pin strip open
set strip [ord::microns_to_dbu $pll_pin_strip]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [expr {[$pll_box yMax] - $strip}]
}

# Face the staging SRAMs across the middle of the band
set centre [expr {$die_width / 2}]
lassign [master_size $staging_master] staging_width staging_height
lassign [instances_of $staging_master] staging0 staging1
place_macro -macro_name $staging0 -location [list [expr {$centre - $staging_gap / 2 - $staging_width}] $staging_bottom] -orientation MY
place_macro -macro_name $staging1 -location [list [expr {$centre + $staging_gap / 2}] $staging_bottom] -orientation R0

# Put the free list between them at the top of the band, pins towards the migration controller
lassign [master_size $free_list_master] free_width free_height
set free_list [lindex [instances_of $free_list_master] 0]
set free_y [expr {$staging_bottom + $staging_height - $free_height}]
place_macro -macro_name $free_list -location [list [expr {$centre - 1.0 - $free_width}] $free_y] -orientation MY
