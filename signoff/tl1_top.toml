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

# Synthesis removes these registers: the list record's unused bits are loaded with zero,
# and the pair flags are registered both in the credit counters and in the joins.
[[retimed]]
registers = ["u_miss_path.list_write_data[29]", "u_miss_path.list_write_data[30]", "u_miss_path.list_write_data[31]", "u_miss_path.list_write_data[39]", "u_miss_path.list_write_data[40]", "u_miss_path.list_write_data[41]", "u_miss_path.list_write_data[42]", "u_miss_path.list_write_data[43]", "u_miss_path.list_write_data[44]", "u_miss_path.list_write_data[45]", "u_miss_path.list_write_data[46]", "u_miss_path.list_write_data[47]", "u_miss_path.list_write_data[48]", "u_miss_path.list_write_data[49]", "u_miss_path.list_write_data[50]", "u_miss_path.list_write_data[51]", "u_miss_path.list_write_data[52]", "u_miss_path.list_write_data[53]", "u_miss_path.list_write_data[54]", "u_miss_path.list_write_data[55]", "u_miss_path.list_write_data[56]", "u_miss_path.list_write_data[57]", "u_miss_path.list_write_data[58]", "u_miss_path.list_write_data[59]", "u_miss_path.list_write_data[60]", "u_miss_path.list_write_data[61]", "u_miss_path.list_write_data[62]", "u_miss_path.list_write_data[63]"]
reason = "bits [63:39] and [31:29] of the list record are always loaded with zero, so synthesis ties them off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
