# Brodick-RMC top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 18,000 cells; this ceiling is twice that
cells = 36000

[limits]
# The 3% static drop on VDD and VSS is shared: 2% at the top, 1% inside each bank; VDDA is held to 2%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_64x28 = 0.5
macro_mw.rmc_pll = 2.8

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# The host link, DDR, migration and fabric neighbours run on the forwarded core clock, so their budgets count
# from that clock at core_clk_out, not from the port registers' mean arrival
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["ddr0_*", "ddr1_*", "ddr2_*", "ddr3_*", "mig_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
against = "pin"

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
against = "pin"

# No AXI clock leaves the block, so the AXI master sees axi_aclk at its pin
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_hit_requests_per_cycle"
min = 1.99

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline at RTL freeze: four banks at 54% in a row with channels of at most 12 um, the 110 um band and the
# margins, about 505.3 x 292.4 um
[[goal]]
figure = "die_area_um2"
max = 148000
