include = "signoff/sce_lane.limits.toml"
design = "designs/sce_lane.json"

[files]
synth = "build/sce_lane/1_2_yosys.v"
def = "build/sce_lane/6_final.def"
gds = "build/sce_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_lane_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["req_in_valid", "req_in_data*"]
modes = ["func"]
input_ns = [0.0, 0.311]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.578]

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
model = ["tb/models/fakeram_256x64.sv"]

# only for the bench, which holds the multiply array as RTL
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
