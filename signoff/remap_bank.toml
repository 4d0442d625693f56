# Remap bank partition: implementation settings
include = "signoff/remap_bank.limits.toml"
design = "designs/remap_bank.json"
patience = 2

[files]
synth = "build/remap_bank/synth.v"
odb = "build/remap_bank/final.odb"
gds = "build/remap_bank/final.gds"

# The scan script swaps every flop for a scan flop and stitches four chains after placement. The RTL declares the
# scan ports and ties the outputs low, so they are compared with scan enable held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

[[mode]]
name = "func"
sdc = ["constraints/remap_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remap_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The bank is tested where it stands, in the top's testbench, which also needs the top's macros and PLL.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "rmc_pll"
model = ["models/rmc_pll_model.sv"]

# Port budgets from the top's floorplan: a band register, the hash and about 300 um of wire in front of every
# input, and the wire, the crossbar's arbitration and a port register's setup behind every output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
