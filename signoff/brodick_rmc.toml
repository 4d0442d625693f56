# Top level: implementation settings
include = "signoff/brodick_rmc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/brodick_rmc/synth.v"
odb = "build/brodick_rmc/final.odb"
gds = "build/brodick_rmc/final.gds"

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
