# Top level: implementation settings
include = ["signoff/brodick_rmc.limits.toml", "signoff/brodick_rmc.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/brodick_rmc/synth.v"
odb = "build/brodick_rmc/final.odb"
gds = "build/brodick_rmc/final.gds"

# The scan script swaps every flop but the reset synchronizers for a scan flop and stitches four chains after
# placement, with a lockup latch wherever a chain passes from one clock branch to another. The RTL declares the
# scan ports, so they are compared with scan enable held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches on the scan chains, open while their launching clock is low"

[[mode]]
name = "func"
sdc = ["constraints/brodick_rmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brodick_rmc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "rmc_pll"
lef = "views/rmc_pll.lef"
lib = { slow = "views/rmc_pll_ss.lib", typical = "views/rmc_pll_tt.lib", fast = "views/rmc_pll_ff.lib" }
model = ["models/rmc_pll_model.sv"]

[[macro]]
name = "remap_bank"
lef = "build/remap_bank/views/remap_bank.lef"
gds = "build/remap_bank/final.gds"
lib = { slow = "build/remap_bank/views/remap_bank_ss.lib", typical = "build/remap_bank/views/remap_bank_tt.lib", fast = "build/remap_bank/views/remap_bank_ff.lib" }
