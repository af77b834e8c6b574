include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

[files]
synth = "build/bank/synth/1_synth.v"
odb = "build/bank/final.odb"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
