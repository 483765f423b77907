include = "signoff/sce_mac_1250.limits.toml"
design = "designs/sce_mac_1250.json"

# The build folders, which -D can point at another layout of the same level
[vars]
synth = "build/g1250/sce_mac/1_2_yosys.v"
layout = "build/g1250/sce_mac"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_mac_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_mac_shift.sdc"]

# PORT BUDGETS
# At 800 ps (Budgets document, section "The 1,250 MHz grade")
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# only for the bench, which holds the lanes as RTL
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["out_data[15]", "out_data[23]", "out_data[31]", "out_data[39]", "out_data[47]", "out_data[55]", "out_data[63]", "out_data[7]"]
reason = "each channel of a result is at least 0 after ReLU and at most 127, so its sign bit is always 0"

# the array's own ports, where a weights block can still be queued when its bank's run begins
[[extra_bench]]
top = "sce_mac_tb"
files = ["tb/mac/sce_mac_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
