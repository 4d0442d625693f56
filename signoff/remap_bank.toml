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
reason = "scan flops, chains and lockup latches are added after placement"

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

# Inputs that the bank takes for a uniform interface but never reads
[[allow]]
what = "unread_input"
names = [
  "fill_entry[31]", "fill_entry[32]", "fill_entry[33]", "fill_entry[34]", "fill_entry[35]", "fill_entry[36]",
  "fill_entry[37]", "fill_entry[38]", "fill_entry[39]", "fill_entry[40]", "fill_entry[41]", "fill_entry[42]",
  "fill_entry[43]", "fill_entry[44]", "fill_entry[45]", "fill_entry[46]", "fill_entry[47]", "fill_entry[48]",
  "fill_entry[49]", "fill_entry[50]", "fill_entry[51]", "fill_entry[52]", "fill_entry[53]", "fill_entry[54]",
  "fill_entry[55]", "fill_entry[56]", "fill_entry[57]", "fill_entry[58]", "fill_entry[59]", "fill_entry[60]",
  "fill_entry[61]", "fill_entry[62]", "fill_entry[63]"
]
reason = "bits 63 to 31 of a remap table entry are zero by the table format, so the bank reads only frame, channel and remapped"

[[allow]]
what = "unread_input"
names = ["ecc_inject_bits[7]", "ecc_inject_bits[15]"]
reason = "each byte of the ECC_INJECT field holds a six-bit index and an enable, and its top bit is unused"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches on the scan chains, open while their launching clock is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's clock gates take scan_en as their test enable and it has no clock mux or reset bypass of its own"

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

# The top's testbench takes +period_ns as the reference clock's period and runs the core clock, the bank's clk, at a
# tenth of it through the PLL model.
[power]
workload = "test=workload,period_ns=10"
