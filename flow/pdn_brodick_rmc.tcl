# Brodick-RMC grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Put the PLL supply on its own net
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vdda [odb::dbNet_create $block VDDA]
$vdda setSpecial
$vdda setSigType POWER
add_global_connection -net VDDA -inst_pattern {u_pll} -pin_pattern {^VDDA$} -power

# Rails and straps in the band and channels, M7 onto the banks' M6 pins, M8 and M9 mesh with supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts as the deck wants, since pdngen's default arrays break its spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank M6 pins onto the M7 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM M4 pins onto the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Find the PLL's VDDA pin
set pll [$block findInst [lindex [instances_of $pll_master] 0]]
set pll_north [ord::dbu_to_microns [[$pll getBBox] yMax]]
set pin_box [[$pll findITerm VDDA] getBBox]
set vdda_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set vdda_pin_width [ord::dbu_to_microns [$pin_box dx]]
set vdda_pin_south [ord::dbu_to_microns [$pin_box yMin]]

# Lay out the VDDA stack and its straps
set stack_width [expr {2 * $vdda_strap_width + $vdda_strap_gap}]
set stack_west [expr {$vdda_x - $stack_width / 2}]
set stack_east [expr {$vdda_x + $stack_width / 2}]
set stack_south [expr {$pll_north + $vdda_stack_gap}]
set stack_north [expr {$stack_south + $vdda_stack_height}]
set first_bump_y [expr {$pll_north + $pll_keep_out + $bump_pad / 2}]
set bump_centres [list $first_bump_y [expr {$first_bump_y + $bump_pitch}]]
set strap_north [expr {[lindex $bump_centres end] + $bump_pad / 2}]

# Keep the VDD and VSS grid clear of the VDDA wiring while pdngen runs.
# The PLL wiring script removes these obstructions again once it has drawn VDDA.
proc clear_area {layer x0 y0 x1 y1} {
  set margin $::vdda_clearance
  set area [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
    [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
  lappend ::vdda_clearances $area
}
set vdda_clearances {}
clear_area M5 [expr {$vdda_x - $vdda_pin_width / 2}] $pll_north [expr {$vdda_x + $vdda_pin_width / 2}] $stack_north
foreach layer {M6 M7 M8} {
  clear_area $layer $stack_west $stack_south $stack_east $stack_north
}
clear_area M9 $stack_west $stack_south $stack_east $strap_north
