# Remap bank scan shift

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Scan enable stays free in shift, so that its tree and both register inputs are timed at the scan clock.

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

# Port budgets
#
# Shift takes the specification's 2.0 ns at every port of the 10 ns scan clock.
set input_budget 2000
set output_budget 2000
set outside [at_mean_arrival scan_clk]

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
