include = "signoff/tl1_top.limits.toml"
design = "design.json"

# The build folders of each level; a run on another build names them with -D.
[vars]
top = "build/top"
bank = "build/bank"

[files]
synth = "$top/synth/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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
lef = "$bank/tl1_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/tl1_bank_SS.lib", typical = "$bank/tl1_bank_TT.lib", fast = "$bank/tl1_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
