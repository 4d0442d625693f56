# Shift clock with an exception on a pin that the bank lacks

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_false_path -hold -to [get_pins u_bank0/u_lookup.no_such_reg/D]
