include = "signoff/sce_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/sce_top/synth.v"
def = "build/sce_top/final/6_final.def"
gds = "build/sce_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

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
name = "sce_lane"
lef = "build/sce_lane/final/sce_lane.lef"
gds = "build/sce_lane/final/6_final.gds"
lib = { slow = "build/sce_lane/final/sce_lane_slow.lib", typical = "build/sce_lane/final/sce_lane_typical.lib", fast = "build/sce_lane/final/sce_lane_fast.lib" }

[[macro]]
name = "sce_mac"
lef = "build/sce_mac/final/sce_mac.lef"
gds = "build/sce_mac/final/6_final.gds"
lib = { slow = "build/sce_mac/final/sce_mac_slow.lib", typical = "build/sce_mac/final/sce_mac_typical.lib", fast = "build/sce_mac/final/sce_mac_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode both reset pins bypass their synchronizers; the tester holds them while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each clocked into a two-stage synchronizer of its own domain"
