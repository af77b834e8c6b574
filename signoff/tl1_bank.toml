include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

# The bank's build folder; a run on another build names it with -D.
[vars]
bank = "build/bank"

[files]
synth = "$bank/synth/1_synth.v"
odb = "$bank/final.odb"
gds = "$bank/final.gds"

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

# Bank ports are registered on the bank side, so the top's logic and wire take
# 60% of the period outside each port, and scan ports get 40% in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# the bank is tested where it stands in the top's bench, which needs the top's macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bank's own bench drives its ports as the top does, holds its miss offers with
# miss_ready low for long stretches, and checks the miss port.
[[extra_bench]]
top = "tl1_bank_tb"
files = ["tb/tl1_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
