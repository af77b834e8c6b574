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

# Bits [568:544] and [527:522] of the fill-link message carry no field (Fill link
# in the Amarante-TL1 interface document), so the top reads none of them.
[[allow]]
what = "unread_input"
names = ["fill_data[522]", "fill_data[523]", "fill_data[524]", "fill_data[525]", "fill_data[526]", "fill_data[527]", "fill_data[544]", "fill_data[545]", "fill_data[546]", "fill_data[547]", "fill_data[548]", "fill_data[549]", "fill_data[550]", "fill_data[551]", "fill_data[552]", "fill_data[553]", "fill_data[554]", "fill_data[555]", "fill_data[556]", "fill_data[557]", "fill_data[558]", "fill_data[559]", "fill_data[560]", "fill_data[561]", "fill_data[562]", "fill_data[563]", "fill_data[564]", "fill_data[565]", "fill_data[566]", "fill_data[567]", "fill_data[568]"]
reason = "fill-link message bits that the message format leaves without a field"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
