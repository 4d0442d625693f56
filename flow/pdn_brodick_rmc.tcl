# Brodick-RMC grid

set_voltage_domain -name CORE -power VDD -ground VSS

# PLL supply on its own net
set block [ord::get_db_block]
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

# VDDA stack from M9 north of the keep-out down to the PLL's M5 pin
set pll_box [[$block findInst [lindex [instances_of $pll_master] 0]] getBBox]
set pin_x [expr {[ord::dbu_to_microns [$pll_box xMin]] + 28.8}]
set pin_top [ord::dbu_to_microns [$pll_box yMax]]
set stack_top [expr {$pin_top + $pll_keep_out + 4.0}]
set wire [odb::dbSWire_create $vdda ROUTED]
foreach {layer width} {M5 0.96 M6 0.96 M7 0.96 M8 1.6 M9 1.6} {
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu [expr {$pin_x - $width / 2}]] [ord::microns_to_dbu [expr {$pin_top - 1.0}]] \
    [ord::microns_to_dbu [expr {$pin_x + $width / 2}]] [ord::microns_to_dbu $stack_top] STRIPE
}
