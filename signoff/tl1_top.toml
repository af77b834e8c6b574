include = "signoff/tl1_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "tl1_bank"
lef = "build/bank/tl1_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/tl1_bank_SS.lib", typical = "build/bank/tl1_bank_TT.lib", fast = "build/bank/tl1_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
