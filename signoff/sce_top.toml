include = "signoff/sce_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/sce_top/1_2_yosys.v"
def = "build/sce_top/6_final.def"
gds = "build/sce_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top_shift.sdc"]

# PORT BUDGETS
# Scan and test pins are static in the functional mode: the tester drives them only in shift, timed at 10 ns
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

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
lef = "build/sce_lane/abstract/sce_lane.lef"
gds = "build/sce_lane/6_final.gds"
lib = { slow = "build/sce_lane/abstract/sce_lane_slow.lib", typical = "build/sce_lane/abstract/sce_lane_typical.lib", fast = "build/sce_lane/abstract/sce_lane_fast.lib" }

[[macro]]
name = "sce_mac"
lef = "build/sce_mac/abstract/sce_mac.lef"
gds = "build/sce_mac/6_final.gds"
lib = { slow = "build/sce_mac/abstract/sce_mac_slow.lib", typical = "build/sce_mac/abstract/sce_mac_typical.lib", fast = "build/sce_mac/abstract/sce_mac_fast.lib" }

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access is answered OKAY, since every address of the register map decodes"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in these data bits, so they and the strobes of the two upper bytes are ignored"

[[crossing]]
scheme = "static"
from = ["u_mac.out_data[7]", "u_mac.out_data[15]", "u_mac.out_data[23]", "u_mac.out_data[31]", "u_mac.out_data[39]", "u_mac.out_data[47]", "u_mac.out_data[55]", "u_mac.out_data[63]"]
reason = "each channel's sign bit is 0 after ReLU, so the array's timing view gives these outputs no arc from the clock"

# Flip-chip bump feed points on the M9 straps, written by make sce_top-bumps
[power]
sources.VDD = [
  ["M9", 8.680, 3.738],
  ["M9", 8.680, 9.071],
  ["M9", 8.680, 14.404],
  ["M9", 8.680, 53.738],
  ["M9", 8.680, 59.071],
  ["M9", 8.680, 64.404],
  ["M9", 8.680, 103.738],
  ["M9", 8.680, 109.071],
  ["M9", 8.680, 114.404],
  ["M9", 8.680, 153.738],
  ["M9", 8.680, 159.071],
  ["M9", 8.680, 164.404],
  ["M9", 8.680, 203.738],
  ["M9", 8.680, 209.071],
  ["M9", 8.680, 214.404],
  ["M9", 58.680, 3.738],
  ["M9", 58.680, 9.071],
  ["M9", 58.680, 14.404],
  ["M9", 58.680, 53.738],
  ["M9", 58.680, 59.071],
  ["M9", 58.680, 64.404],
  ["M9", 58.680, 103.738],
  ["M9", 58.680, 109.071],
  ["M9", 58.680, 114.404],
  ["M9", 58.680, 153.738],
  ["M9", 58.680, 159.071],
  ["M9", 58.680, 164.404],
  ["M9", 58.680, 203.738],
  ["M9", 58.680, 209.071],
  ["M9", 58.680, 214.404],
  ["M9", 108.680, 3.738],
  ["M9", 108.680, 9.071],
  ["M9", 108.680, 14.404],
  ["M9", 108.680, 53.738],
  ["M9", 108.680, 59.071],
  ["M9", 108.680, 64.404],
  ["M9", 108.680, 103.738],
  ["M9", 108.680, 109.071],
  ["M9", 108.680, 114.404],
  ["M9", 108.680, 153.738],
  ["M9", 108.680, 159.071],
  ["M9", 108.680, 164.404],
  ["M9", 108.680, 203.738],
  ["M9", 108.680, 209.071],
  ["M9", 108.680, 214.404],
  ["M9", 158.680, 3.738],
  ["M9", 158.680, 9.071],
  ["M9", 158.680, 14.404],
  ["M9", 158.680, 53.738],
  ["M9", 158.680, 59.071],
  ["M9", 158.680, 64.404],
  ["M9", 158.680, 103.738],
  ["M9", 158.680, 109.071],
  ["M9", 158.680, 114.404],
  ["M9", 158.680, 153.738],
  ["M9", 158.680, 159.071],
  ["M9", 158.680, 164.404],
  ["M9", 158.680, 203.738],
  ["M9", 158.680, 209.071],
  ["M9", 158.680, 214.404],
  ["M9", 208.680, 3.738],
  ["M9", 208.680, 9.071],
  ["M9", 208.680, 14.404],
  ["M9", 208.680, 53.738],
  ["M9", 208.680, 59.071],
  ["M9", 208.680, 64.404],
  ["M9", 208.680, 103.738],
  ["M9", 208.680, 109.071],
  ["M9", 208.680, 114.404],
  ["M9", 208.680, 153.738],
  ["M9", 208.680, 159.071],
  ["M9", 208.680, 164.404],
  ["M9", 208.680, 203.738],
  ["M9", 208.680, 209.071],
  ["M9", 208.680, 214.404],
  ["M9", 258.680, 3.738],
  ["M9", 258.680, 9.071],
  ["M9", 258.680, 14.404],
  ["M9", 258.680, 53.738],
  ["M9", 258.680, 59.071],
  ["M9", 258.680, 64.404],
  ["M9", 258.680, 103.738],
  ["M9", 258.680, 109.071],
  ["M9", 258.680, 114.404],
  ["M9", 258.680, 153.738],
  ["M9", 258.680, 159.071],
  ["M9", 258.680, 164.404],
  ["M9", 258.680, 203.738],
  ["M9", 258.680, 209.071],
  ["M9", 258.680, 214.404],
  ["M9", 308.680, 3.738],
  ["M9", 308.680, 9.071],
  ["M9", 308.680, 14.404],
  ["M9", 308.680, 53.738],
  ["M9", 308.680, 59.071],
  ["M9", 308.680, 64.404],
  ["M9", 308.680, 103.738],
  ["M9", 308.680, 109.071],
  ["M9", 308.680, 114.404],
  ["M9", 308.680, 153.738],
  ["M9", 308.680, 159.071],
  ["M9", 308.680, 164.404],
  ["M9", 308.680, 203.738],
  ["M9", 308.680, 209.071],
  ["M9", 308.680, 214.404],
  ["M9", 358.680, 3.738],
  ["M9", 358.680, 9.071],
  ["M9", 358.680, 14.404],
  ["M9", 358.680, 53.738],
  ["M9", 358.680, 59.071],
  ["M9", 358.680, 64.404],
  ["M9", 358.680, 103.738],
  ["M9", 358.680, 109.071],
  ["M9", 358.680, 114.404],
  ["M9", 358.680, 153.738],
  ["M9", 358.680, 159.071],
  ["M9", 358.680, 164.404],
  ["M9", 358.680, 203.738],
  ["M9", 358.680, 209.071],
  ["M9", 358.680, 214.404],
  ["M9", 408.680, 3.738],
  ["M9", 408.680, 9.071],
  ["M9", 408.680, 14.404],
  ["M9", 408.680, 53.738],
  ["M9", 408.680, 59.071],
  ["M9", 408.680, 64.404],
  ["M9", 408.680, 103.738],
  ["M9", 408.680, 109.071],
  ["M9", 408.680, 114.404],
  ["M9", 408.680, 153.738],
  ["M9", 408.680, 159.071],
  ["M9", 408.680, 164.404],
  ["M9", 408.680, 203.738],
  ["M9", 408.680, 209.071],
  ["M9", 408.680, 214.404],
]
sources.VSS = [
  ["M9", 31.080, 28.738],
  ["M9", 31.080, 34.071],
  ["M9", 31.080, 39.404],
  ["M9", 31.080, 78.738],
  ["M9", 31.080, 84.071],
  ["M9", 31.080, 89.404],
  ["M9", 31.080, 128.738],
  ["M9", 31.080, 134.071],
  ["M9", 31.080, 139.404],
  ["M9", 31.080, 178.738],
  ["M9", 31.080, 184.071],
  ["M9", 31.080, 189.404],
  ["M9", 81.080, 28.738],
  ["M9", 81.080, 34.071],
  ["M9", 81.080, 39.404],
  ["M9", 81.080, 78.738],
  ["M9", 81.080, 84.071],
  ["M9", 81.080, 89.404],
  ["M9", 81.080, 128.738],
  ["M9", 81.080, 134.071],
  ["M9", 81.080, 139.404],
  ["M9", 81.080, 178.738],
  ["M9", 81.080, 184.071],
  ["M9", 81.080, 189.404],
  ["M9", 131.080, 28.738],
  ["M9", 131.080, 34.071],
  ["M9", 131.080, 39.404],
  ["M9", 131.080, 78.738],
  ["M9", 131.080, 84.071],
  ["M9", 131.080, 89.404],
  ["M9", 131.080, 128.738],
  ["M9", 131.080, 134.071],
  ["M9", 131.080, 139.404],
  ["M9", 131.080, 178.738],
  ["M9", 131.080, 184.071],
  ["M9", 131.080, 189.404],
  ["M9", 181.080, 28.738],
  ["M9", 181.080, 34.071],
  ["M9", 181.080, 39.404],
  ["M9", 181.080, 78.738],
  ["M9", 181.080, 84.071],
  ["M9", 181.080, 89.404],
  ["M9", 181.080, 128.738],
  ["M9", 181.080, 134.071],
  ["M9", 181.080, 139.404],
  ["M9", 181.080, 178.738],
  ["M9", 181.080, 184.071],
  ["M9", 181.080, 189.404],
  ["M9", 231.080, 28.738],
  ["M9", 231.080, 34.071],
  ["M9", 231.080, 39.404],
  ["M9", 231.080, 78.738],
  ["M9", 231.080, 84.071],
  ["M9", 231.080, 89.404],
  ["M9", 231.080, 128.738],
  ["M9", 231.080, 134.071],
  ["M9", 231.080, 139.404],
  ["M9", 231.080, 178.738],
  ["M9", 231.080, 184.071],
  ["M9", 231.080, 189.404],
  ["M9", 281.080, 28.738],
  ["M9", 281.080, 34.071],
  ["M9", 281.080, 39.404],
  ["M9", 281.080, 78.738],
  ["M9", 281.080, 84.071],
  ["M9", 281.080, 89.404],
  ["M9", 281.080, 128.738],
  ["M9", 281.080, 134.071],
  ["M9", 281.080, 139.404],
  ["M9", 281.080, 178.738],
  ["M9", 281.080, 184.071],
  ["M9", 281.080, 189.404],
  ["M9", 331.080, 28.738],
  ["M9", 331.080, 34.071],
  ["M9", 331.080, 39.404],
  ["M9", 331.080, 78.738],
  ["M9", 331.080, 84.071],
  ["M9", 331.080, 89.404],
  ["M9", 331.080, 128.738],
  ["M9", 331.080, 134.071],
  ["M9", 331.080, 139.404],
  ["M9", 331.080, 178.738],
  ["M9", 331.080, 184.071],
  ["M9", 331.080, 189.404],
  ["M9", 381.080, 28.738],
  ["M9", 381.080, 34.071],
  ["M9", 381.080, 39.404],
  ["M9", 381.080, 78.738],
  ["M9", 381.080, 84.071],
  ["M9", 381.080, 89.404],
  ["M9", 381.080, 128.738],
  ["M9", 381.080, 134.071],
  ["M9", 381.080, 139.404],
  ["M9", 381.080, 178.738],
  ["M9", 381.080, 184.071],
  ["M9", 381.080, 189.404],
]
