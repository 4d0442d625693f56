# Remap bank functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Functional mode holds scan enable low, which selects the data input of every register. The scan enable
# changes only under the scan clock, where the shift mode times it.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 4 [all_outputs]

# Drive every input, the clock too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Leave the clock port undriven when the bank's timing views are written, since write_timing_model would add the
# driver to every arc of the view.
if {![info exists ::views_without_clock_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets from the top floorplan
#
# The bank's pins sit on its south edge and its partners are registers in the band below the bank row. The longest
# connection joins a port register under column 0 with bank 3, about 300 um along the band and 60 um up to the
# bank's edge. Buffered M4 to M6 wire costs about 60 ps per 100 um at SS, so the wire takes 220 ps.
#
# An input starts at a band register (60 ps clock to output), passes the home-channel hash and steering (100 ps)
# and the wire (220 ps). With 170 ps of margin the top uses 550 ps, and the bank registers it at once.
#
# An output leaves a bank register and crosses the wire (220 ps), the crossbar arbitration and FIFO bypass
# (200 ps) and the port register's setup (30 ps). With 150 ps of margin the top uses 600 ps.
set input_budget 550
set output_budget 600
set outside [at_mean_arrival core_clk]

# Apply the budget to inputs
proc budget_inputs {ports} {
  set_input_delay {*}$::outside -max $::input_budget $ports
  set_input_delay {*}$::outside -min 0 $ports
}

# Apply the budget to outputs
proc budget_outputs {ports} {
  set_output_delay {*}$::outside -max $::output_budget $ports
  set_output_delay {*}$::outside -min 0 $ports
}

# Reset and test
budget_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
budget_outputs [get_ports {scan_out[*]}]

# Requests from the ingress
budget_inputs [get_ports {req_rd_valid req_rd_hdr[*] req_wr_valid req_wr_hdr[*]}]
budget_outputs [get_ports req_credit]

# Redirected headers to the crossbar
budget_outputs [get_ports {out_valid out_hdr[*] out_chan[*]}]
budget_inputs [get_ports out_credit]

# Table reads and fills
budget_outputs [get_ports {miss_valid miss_id[*] miss_block[*]}]
budget_inputs [get_ports {fill_valid fill_id[*] fill_entry[*]}]

# Configuration and status
budget_inputs [get_ports {cfg_hot_threshold[*] cfg_epoch_cycles[*] ecc_inject_arm ecc_inject_bits[*]}]
budget_outputs [get_ports {ecc_corrected ecc_detected bank_ready}]

# Migration offers, watch and commit
budget_inputs [get_ports {offer_chan_valid offer_chan[*]}]
budget_outputs [get_ports {offer_valid offer_block[*] offer_count[*] offer_frame[*] offer_remapped}]
budget_inputs [get_ports {watch_arm watch_slot watch_block[*]}]
budget_outputs [get_ports {watch_ack watch_refuse watch_resp_slot watch_chan[*] watch_frame[*] watch_remapped}]
budget_outputs [get_ports {watch_cancel watch_cancel_slot slot_idle[*]}]
budget_inputs [get_ports {commit_req commit_slot commit_chan[*] commit_frame[*] update_valid update_slot}]
budget_outputs [get_ports {commit_ack commit_ack_slot}]
