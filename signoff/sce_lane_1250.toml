include = "signoff/sce_lane_1250.limits.toml"
design = "designs/sce_lane_1250.json"

# The build folders, which -D can point at another layout of the same level
[vars]
synth = "build/g1250/sce_lane/1_2_yosys.v"
layout = "build/g1250/sce_lane"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_lane_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_lane_shift.sdc"]

# PORT BUDGETS
# At 800 ps (Budgets document, section "The 1,250 MHz grade")
[[timing.port]]
name = ["req_in_valid", "req_in_data*"]
modes = ["func"]
input_ns = [0.0, 0.280]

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
name = "fakeram_256x64"
model = ["build/eco/tb/models/fakeram_256x64.sv"]

# only for the bench, which holds the multiply array as RTL
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
