include = "signoff/sce_lane.limits.toml"
design = "designs/sce_lane_eco.json"

[files]
synth = "build/eco/synth/sce_lane/synth.v"
def = "build/eco/scan/sce_lane/6_final.def"
gds = "build/eco/scan/sce_lane/6_final.gds"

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

# FROZEN LAYOUT
# Placement is judged by cells_moved below: the netlist update removes the
# logic that the change leaves unread, and the used spares lose their ties.
[frozen]
start = "build/sce_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_gather.center_paired*"]
reason = "the change adds the gather's two center_paired registers, which hang on the clock tree leaf beside them; no spare flop stands near the gather, and the tree's own cells and places stay"

# TARGETS OF THE CHANGE
# Both steps together. New cells beyond the spare gates and flops; no cell
# of the start moved but one that timing repair widens, which shifts by a
# site or two in its row (one input buffer, 0.1 um); at most about 5% of the
# lane's 21,800 nets routed again. The scan step adds and moves no cell: its
# six flops become scan flops in their places, which counts as resized.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 1000
