# Brodick-RMC top settings after scan

# Per-corner views of the bank and the PLL
set black_box_corner_libs [dict create \
  ss [list $bank_views/remap_bank_ss.lib views/rmc_pll_ss.lib] \
  ff [list $bank_views/remap_bank_ff.lib views/rmc_pll_ff.lib]]

# Clock tree
#
# The core tree starts at the output of the clock mux beside the PLL keep-out and runs east along the band.
# It is estimated on M5 like the bank's, with LVT buffers.
set clock_root_pin {u_clock_reset.u_core_clock_mux.u_mux Y}
set clock_source_pin {u_pll clk_out}
set clock_root_cells {u_clock_reset.u_core_clock_mux.u_mux}
set clock_name core_clk
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10


# The tree builder's balancing of macro and register latencies stops with a segmentation fault when the root is an
# instance pin, as the clock mux output is here, so it is left out. Its trunk nets reached 700 um between buffers,
# which the global routes timed at up to 570 ps of wire and 1.7 ns of slew. With buffers at most 60 um apart the
# registers' mean arrival rose to 562 ps, most of it in buffers, since 60 um of M5 add only about 6 ps. At 100 um a
# span adds about 20 ps of wire and keeps its slew near the buffer's own. The clock stage balances the clock-gate
# branches and the bank pins instead.
set clock_tree_options {-no_insertion_delay -distance_between_buffers 100}

# The trunk splits into eight taps, one for each column of about 60 um, with a buffer at least every 100 um.
# Buffers 50 um apart put the taps at 443 ps, about 35 ps a stage, of which the wire is a few.
set trunk_taps 8
set trunk_span_um 100
# The trunk's row keeps this far from the band's macros, whose obstructions take M1 to M4
set trunk_macro_clearance_um 6.0

# The tree stage pads the taps and feeds the banks' clock pins and core_clk_out in three passes and measures a fourth
# time. The first padding buffer is taken at 15 ps until the tree's own padding gives a figure.
set trunk_passes 4
set trunk_pad_ps 15.0

# The PLL's output stays one wire to the clock mux. With the long-wire buffers that the tree builder's repair
# puts on it, OpenSTA finds no path from core_clk to the forwarded clock core_clk_out (STA-1062).
set clock_unbuffered_nets {pll_clk_out}

# Drive core_clk_out from the root through a buffer of its own rather than from a leaf of the register tree.
# As a sink of the tree the port also loses its path from core_clk (STA-1062).
set forward_clock_outputs 1
set forwarded_clock core_clk_out

# Bank clock pins are fed early by the insertion delay in the bank's slow view
set early_clock_master remap_bank
set early_clock_view $bank_views/remap_bank_ss.lib
set early_clock_pin clk

# Hold buffers for the fabric inputs crowd the pass-through rows, whose leaves the tree builder clocks about 130 ps
# after the mean, so legalizing after repair may move cells further than the default window.
set legalize_displacement {1500 300}

# Pass-through stages, each flop placed under its own pin. Yosys names the second stage after the fab_out ports.
set passthrough_first_stage {u_passthrough.stage_data*_reg u_passthrough.stage_valid_reg}
set passthrough_second_stage {fab_out_data*_reg fab_out_valid_reg}

# Scan-out retiming flops of the banks' chains, each placed at its pin. Yosys names them after their ports.
set scan_out_retiming {scan_out*_reg}

# Port buffers. The north ports' wires over the bank row are driven by the stronger cell at both ends.
set port_buffer_cell BUFx4f_ASAP7_75t_R
# Clock inputs that buffer_ports leaves alone and that meet more than a clock multiplexer at their pin
set unbuffered_clock_ports {ref_clk}

# Delay lines on the scan clock's way into the AXI and reference clock multiplexers (the input that test_mode selects),
# so that in shift the scan clock reaches their registers near the core registers' mean: multiplexer, buffer name and
# the tree stage's count. A BUFx2 on its neighbour's input takes about 27 ps at SS. The global routing stage sizes the
# lines again on the global routes, where the core tree sits 680 to 840 ps behind its multiplexer (top-groute-17 and
# 18), and the lines came to 23 to 29 buffers; the global routing stage only adds buffers, so the tree stage lays 12.
set shift_delay_cell BUFx2_ASAP7_75t_R
set shift_delay_pin A1
set shift_delay_lines {
  u_clock_reset.u_axi_clock_mux.u_mux axi_scan_delay 12
  u_clock_reset.u_ref_clock_mux.u_mux ref_scan_delay 12
}
set long_wire_buffer_cell BUFx12f_ASAP7_75t_R

# ECO on the routed layout.
# Sign-off's extraction read up to 4.4% more slew than the flow's on the bank's long nets, so slew is repaired 10%
# below the limit; setup keeps 5 ps for the wires that the ECO routes again.
set eco_slew_margin 10
set eco_setup_margin 5

# Global routing
#
# The global router takes the top routing layer as blocked wherever a macro obstructs the layer below it, so it left
# M7 closed over the banks and routed the bank row's crossings on M3 and M5 through the banks (48,000 overflows).
# Global routing therefore runs up to M8 with M8's capacity taken away, and detailed routing stops at M7.
# The horizontal layers keep more of their tracks, since the band's traffic passes the staging SRAMs on M6 alone.
set groute_max_layer M8
#
# The global router also halves a layer's capacity wherever a macro obstructs the layer below, if the layer's default
# via covers more than 0.8 of its track pitch (a transition layer, so that fat vias find room). V7's 54 nm on M7's
# 64 nm tracks makes M7 one, so over the banks' M6 obstruction M7 kept 4 of its 9 tracks a gcell (with no grid and no
# reserve, 462 of 592 empty gcells across the row at y = 200 um had lost 5 tracks, and none in the band had). After
# the 25% reserve, 3 were left for the north wires, whose pins stand up to 7 a micron over the banks, and most of those
# wires went round the banks below M7 (250 of 435 inputs in top-groute-13). The detailed router has no such rule, and
# V7 is a plain via. The global routing stage therefore counts M7 on tracks 70 nm apart while it routes (54/70 is
# under 0.8), which leaves 8 tracks a gcell over the banks and elsewhere, and puts the 64 nm tracks back at once.
# A region adjustment outside the banks was tried first: on M7 it raised capacity instead (derated resources
# 9.6 million against 2.4 million, with 255 tracks in some gcells of the region's edge row).
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25 M8 1.0}
set groute_m7_track_step_um 0.070

# Finishing
#
# Each flavour needs fill of its own, since the filler places a cell only where it continues its neighbours' implant.
# Repair after routing swaps some cells to LVT, and with RVT fill alone the filler stopped (DPL-0050, top-final-1).
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_only_pattern {^(FILLER|TAPCELL)}
