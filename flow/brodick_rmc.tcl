# Brodick-RMC top settings

# Design
set top_module brodick_rmc
set macros {fakeram_256x128 fakeram7_64x28}
set black_box_parameters {HOT_ENTRIES}
set black_box_modules {remap_bank rmc_pll}

# The bank's SRAMs are declared for elaboration only, since the bank stays a black box.
set inner_macros {fakeram_256x64 fakeregfile_128x64}

# Read the bank abstract from BANK_VIEWS, which make sets
set bank_views build/remap_bank
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_views $::env(BANK_VIEWS)
}
set black_box_libs [list $bank_views/remap_bank.lib views/rmc_pll_ss.lib]
set extra_lefs [list $bank_views/remap_bank.lef views/rmc_pll.lef]
set func_sdc constraints/brodick_rmc_func.sdc
set shift_sdc constraints/brodick_rmc_shift.sdc

# Synthesis
set map_vts {LVT RVT}
set flop_vt RVT
set abc_delay_ps 1000

# DFFHQx4 has no scan twin, and SDF and ICG cells are placed only by the scan script and the clock gate wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Floorplan
#
# The banks stand in a row above a band of 110 um. The 84 um staging SRAMs, which block M2 to M4, set a band of
# 92 um at first; global routing then overflowed horizontally on M4 and M6 in the band's middle, where the traffic
# along the band had only M6 over the SRAMs and the 40 um between them (5,000 overflows after five passes of
# top-groute-3). The 18 um above the SRAMs give it M2, M4 and M6 again. A 10 um channel separates the band from the
# row, as it separates neighbouring banks, and the die keeps 10 um at the sides and 5 um north. The die size
# follows from the bank abstract in the floorplan script.
set core_margin 1.08
set side_margin 10.0
set north_margin 5.0
set band_height 110.0
set channel_width 10.0
set bank_master remap_bank
set macro_halo 1.08

# The PLL sits in the south-west corner. Nothing is placed within 8 um of it, no signal crosses it, and the
# routing blockage leaves its pin strip on the north edge open.
set pll_master rmc_pll
set pll_keep_out 8.0
set pll_pin_strip 1.0

# Staging SRAMs face each other across the migration controller in the middle of the band, with the free list
# between them.
set staging_master fakeram_256x128
set free_list_master fakeram7_64x28
set staging_gap 40.0
set staging_bottom 4.0

# Pin plan, west to east. Each region is an edge and a span in um; the floorplan script fills in the bank columns.
set pin_hor_layer M6
set pin_ver_layer M7

# Signal routing stays on M1 to M7; M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4
set tap_distance 25

# Power grid
#
# The widths and pitches are derived in the specification (Power). M8 and M9 use the widest strap that the
# deck allows (2 um), VDD and VSS alternating 3 um apart, so that every 16 um bump pad covers two or three
# whole straps of its own net on the 40 um bump grid. The M7 pitch of 9.0 um still leaves 85% of the M7 tracks
# for the top's signals across the bank row. The SRAMs get denser M5 of their own over their M4 supply pins.
set supply_nets {VDD VSS VDDA}
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set sram_m5_width 0.12
set sram_m5_pitch 1.152
set sram_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set strap_m7_width 0.544
set strap_m7_pitch 9.0
set strap_m8_width 2.0
set strap_m8_pitch 6.0
set strap_m8_spacing 1.0
set strap_m8_offset 0.92
set strap_m9_width 2.0
set strap_m9_pitch 6.0
set strap_m9_spacing 1.0
set strap_m9_offset 0.92
set supply_pin_layer M9

# VDDA rises from the PLL's pin fingers through a column of M6 to M9 bars just north of the macro to three M9
# straps, each under both VDDA bumps. The bumps sit on the 40 um bump grid, the first wholly north of the
# keep-out. The PLL's VSS fingers rise through a stack of their own to the first VSS M8 strap above them.
set pdn_wiring_script pdn_brodick_rmc_pll.tcl
set vdda_strap_count 3
set vdda_strap_width 2.0
set vdda_strap_gap 1.0
set supply_stack_gap 0.2
set supply_bar_pitch 0.64
set supply_m6_bars 3
set vdda_m8_pitch 3.0
set supply_clearance 1.0
set bump_pitch 40.0
set bump_pad 16.0

# Placement
set place_density 0.60

# Buffers on the wires that cross the bank row are legalized into the nearest channel or margin, up to 56 um
# across and 85 um up from where repair put them.
set place_legalize_displacement {1100 350}
set repair_max_wire_um 200
set repair_max_fanout 24

# Scan, with the reset synchronizers and the retiming stage of the bank chains off the chains.
# Yosys names the retiming flops after the scan_out port that they drive.
set scan_chains 4
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_enable_port scan_en
set scan_first_port 16
set scan_exclude_patterns {*reset_sync* scan_out*}
# The first stage of each two-flop synchronizer, which the chains take just before its second stage
set scan_synchroniser_stages {*sync_stage\[0\]_reg}
set scan_band_um 5.0
# Chains start and end on core_clk flops, whose tree starts at the core clock mux
set scan_clock_root {u_clock_reset.u_core_clock_mux.u_mux Y}
# Lockup latch between clock branches along a chain: open while the clock is low
set lockup_cell DLLx1_ASAP7_75t_R
set scan_order loops
