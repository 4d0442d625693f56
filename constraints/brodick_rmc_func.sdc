# Brodick-RMC functional mode

source /opt/signoff/sdc.tcl

# core_clk from the PLL
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]

# Forwarded core clock on the south edge
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

# axi_clk
create_clock -name axi_clk -period 2000 [get_ports axi_aclk]

# ref_clk
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Uncertainty, PLL jitter included
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode selects the PLL, AXI and reference clocks at the muxes and keeps the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan enable low, which selects the data input of every register. The scan enable
# changes only under the scan clock, where the shift mode times it.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Hold output ports to the cells' slew limit. Ports carry no limit of their own, so the north outputs, whose wires
# run 180 um or more up the channels between banks, reached the pins with slews near 900 ps unrepaired.
set_max_transition 320 [all_outputs]

# Hold the banks' input pins to the same limit. The bank's timing views carry none, so repair left the scan inputs
# into banks 2 and 3 at 1,245 ps of slew on a 120 um wire (top-groute-13).
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The staging and free-list SRAM views and the PLL's carry one set of figures, so their delays take 10%
# instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */rmc_pll}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */rmc_pll}]

# Find the mean arrival once for each clock whose budgets count from it. Each search times the whole design again,
# which took minutes a clock in flat timing of both levels.
set outside [dict create]
foreach clock {core_clk ref_clk} {
  dict set outside $clock [at_mean_arrival $clock]
}

# Count the neighbours' budgets from the clock at its pin. The host link, DDR, migration and fabric neighbours run on
# core_clk_out, and the AXI master on axi_aclk, so the tree's insertion delay up to core_clk_out and the AXI tree's
# whole insertion delay are timed inside the block.
dict set outside core_clk_out [list -clock core_clk_out]
dict set outside axi_clk [list -clock axi_clk]

# Budget inputs against a clock
proc budget_inputs {clock budget ports} {
  set reference [dict get $::outside $clock]
  set_input_delay {*}$reference -max $budget $ports
  set_input_delay {*}$reference -min 0 $ports
}

# Budget outputs against a clock
proc budget_outputs {clock budget ports} {
  set reference [dict get $::outside $clock]
  set_output_delay {*}$reference -max $budget $ports
  set_output_delay {*}$reference -min 0 $ports
}

# Host link
budget_inputs core_clk_out 450 [get_ports {host_rd_valid host_rd_hdr[*] host_wr_valid host_wr_hdr[*]}]
budget_outputs core_clk_out 450 [get_ports {host_rd_ready host_wr_ready}]

# DDR controller request ports
budget_inputs core_clk_out 400 [get_ports {ddr*_req_credit}]
budget_outputs core_clk_out 400 [get_ports {ddr*_req_valid ddr*_req_hdr[*] ddr*_rst_n}]

# Migration return and write ports
budget_inputs core_clk_out 400 [get_ports {mig_ret_* mig_wr_ready}]
budget_outputs core_clk_out 400 [get_ports {mig_wr_valid mig_wr_chan[*] mig_wr_tag[*] mig_wr_beat[*] mig_wr_strb[*] mig_wr_data[*]}]

# Channel fabric pass-through
budget_inputs core_clk_out 500 [get_ports {fab_in_valid fab_in_data[*]}]
budget_outputs core_clk_out 500 [get_ports {fab_out_valid fab_out_data[*]}]

# Scan ports at functional speed. scan_clk reaches only the test side of the clock muxes, which functional mode
# closes, so its budget covers no path.
budget_inputs core_clk 500 [get_ports {scan_clk scan_en scan_in[*]}]
budget_outputs core_clk 500 [get_ports {scan_out[*]}]

# AXI4-Lite
budget_inputs axi_clk 1000 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready axi_aresetn}]
budget_outputs axi_clk 1000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Forwarded clock as data leaving the clock root. With the generated clock on the port, the timer finds no path to
# this delay, and the port's offset from the port registers is timed on every core port path above instead. The delay
# stays because check_setup, which the flow stops on, counts an output without one as unconstrained.
set_output_delay 0 -clock core_clk [get_ports core_clk_out]

# Resets of the core and reference domains
budget_inputs core_clk 0 [get_ports rst_n]
budget_inputs ref_clk 0 [get_ports ref_rst_n]

# The core and reference resets assert asynchronously through the synchronizers and the ready gates. Bound them
# to one core period instead of timing recovery against a clock they do not follow. axi_aresetn is left out:
# the AXI master releases it on an axi_clk edge, so it is timed against axi_clk with the other AXI inputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# Lock leaves the PLL on a reference clock edge and reaches the core only through two-flop synchronizers and the
# asynchronous assertion of the core reset. The reference crossings below bound it.

# The CSR block crosses between the AXI and core domains by request and acknowledge with held data.
# Bound each crossing to one core period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]

# PLL_DIV and PLL_CTRL cross between the AXI and reference domains the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks ref_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks axi_clk]

# The reference domain reaches the core through the lock synchronizers and, on the scan chains, through lockup
# latches clocked by the core tree. Bound those paths to one core period and drop their hold check, as for the AXI
# crossings. Nothing in this mode runs from the core to the reference domain, since scan enable is held low.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
