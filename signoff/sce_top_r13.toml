include = "signoff/sce_top.limits.toml"
design = "designs/sce_top_eco2.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.3: the top laid out anew from release 1.2's RTL, over release
# 1.1's changed lane and the array, with the axi_clk tree balanced with clk's.
# The synthesis of that RTL is the reference of the equivalence check.
[vars]
synth = "build/eco/r12/synth/sce_top/synth.v"
layout = "build/eco/r13/layout/sce_top"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
lef = "build/eco/scan/sce_lane/abstract/sce_lane.lef"
gds = "build/eco/scan/sce_lane/6_final.gds"
lib = { slow = "build/eco/scan/sce_lane/abstract/sce_lane_slow.lib", typical = "build/eco/scan/sce_lane/abstract/sce_lane_typical.lib", fast = "build/eco/scan/sce_lane/abstract/sce_lane_fast.lib" }
report = "build/signoff/sce_lane_eco/report.json"

[[macro]]
name = "sce_mac"
lef = "build/sce_mac/abstract/sce_mac.lef"
gds = "build/sce_mac/6_final.gds"
lib = { slow = "build/sce_mac/abstract/sce_mac_slow.lib", typical = "build/sce_mac/abstract/sce_mac_typical.lib", fast = "build/sce_mac/abstract/sce_mac_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/r12/tb/models/fakeram_256x64.sv"]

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
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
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
  ["M9", 14.680, 3.738],
  ["M9", 14.680, 9.071],
  ["M9", 14.680, 14.404],
  ["M9", 8.680, 53.738],
  ["M9", 8.680, 59.071],
  ["M9", 8.680, 64.404],
  ["M9", 14.680, 53.738],
  ["M9", 14.680, 59.071],
  ["M9", 14.680, 64.404],
  ["M9", 8.680, 103.738],
  ["M9", 8.680, 109.071],
  ["M9", 8.680, 114.404],
  ["M9", 14.680, 103.738],
  ["M9", 14.680, 109.071],
  ["M9", 14.680, 114.404],
  ["M9", 8.680, 153.738],
  ["M9", 8.680, 159.071],
  ["M9", 8.680, 164.404],
  ["M9", 14.680, 153.738],
  ["M9", 14.680, 159.071],
  ["M9", 14.680, 164.404],
  ["M9", 8.680, 203.738],
  ["M9", 8.680, 209.071],
  ["M9", 8.680, 214.404],
  ["M9", 14.680, 203.738],
  ["M9", 14.680, 209.071],
  ["M9", 14.680, 214.404],
  ["M9", 50.680, 3.738],
  ["M9", 50.680, 9.071],
  ["M9", 50.680, 14.404],
  ["M9", 56.680, 3.738],
  ["M9", 56.680, 9.071],
  ["M9", 56.680, 14.404],
  ["M9", 62.680, 3.738],
  ["M9", 62.680, 9.071],
  ["M9", 62.680, 14.404],
  ["M9", 50.680, 53.738],
  ["M9", 50.680, 59.071],
  ["M9", 50.680, 64.404],
  ["M9", 56.680, 53.738],
  ["M9", 56.680, 59.071],
  ["M9", 56.680, 64.404],
  ["M9", 62.680, 53.738],
  ["M9", 62.680, 59.071],
  ["M9", 62.680, 64.404],
  ["M9", 50.680, 103.738],
  ["M9", 50.680, 109.071],
  ["M9", 50.680, 114.404],
  ["M9", 56.680, 103.738],
  ["M9", 56.680, 109.071],
  ["M9", 56.680, 114.404],
  ["M9", 62.680, 103.738],
  ["M9", 62.680, 109.071],
  ["M9", 62.680, 114.404],
  ["M9", 50.680, 153.738],
  ["M9", 50.680, 159.071],
  ["M9", 50.680, 164.404],
  ["M9", 56.680, 153.738],
  ["M9", 56.680, 159.071],
  ["M9", 56.680, 164.404],
  ["M9", 62.680, 153.738],
  ["M9", 62.680, 159.071],
  ["M9", 62.680, 164.404],
  ["M9", 50.680, 203.738],
  ["M9", 50.680, 209.071],
  ["M9", 50.680, 214.404],
  ["M9", 56.680, 203.738],
  ["M9", 56.680, 209.071],
  ["M9", 56.680, 214.404],
  ["M9", 62.680, 203.738],
  ["M9", 62.680, 209.071],
  ["M9", 62.680, 214.404],
  ["M9", 104.680, 3.738],
  ["M9", 104.680, 9.071],
  ["M9", 104.680, 14.404],
  ["M9", 110.680, 3.738],
  ["M9", 110.680, 9.071],
  ["M9", 110.680, 14.404],
  ["M9", 116.680, 3.738],
  ["M9", 116.680, 9.071],
  ["M9", 116.680, 14.404],
  ["M9", 104.680, 53.738],
  ["M9", 104.680, 59.071],
  ["M9", 104.680, 64.404],
  ["M9", 110.680, 53.738],
  ["M9", 110.680, 59.071],
  ["M9", 110.680, 64.404],
  ["M9", 116.680, 53.738],
  ["M9", 116.680, 59.071],
  ["M9", 116.680, 64.404],
  ["M9", 104.680, 103.738],
  ["M9", 104.680, 109.071],
  ["M9", 104.680, 114.404],
  ["M9", 110.680, 103.738],
  ["M9", 110.680, 109.071],
  ["M9", 110.680, 114.404],
  ["M9", 116.680, 103.738],
  ["M9", 116.680, 109.071],
  ["M9", 116.680, 114.404],
  ["M9", 104.680, 153.738],
  ["M9", 104.680, 159.071],
  ["M9", 104.680, 164.404],
  ["M9", 110.680, 153.738],
  ["M9", 110.680, 159.071],
  ["M9", 110.680, 164.404],
  ["M9", 116.680, 153.738],
  ["M9", 116.680, 159.071],
  ["M9", 116.680, 164.404],
  ["M9", 104.680, 203.738],
  ["M9", 104.680, 209.071],
  ["M9", 104.680, 214.404],
  ["M9", 110.680, 203.738],
  ["M9", 110.680, 209.071],
  ["M9", 110.680, 214.404],
  ["M9", 116.680, 203.738],
  ["M9", 116.680, 209.071],
  ["M9", 116.680, 214.404],
  ["M9", 152.680, 3.738],
  ["M9", 152.680, 9.071],
  ["M9", 152.680, 14.404],
  ["M9", 158.680, 3.738],
  ["M9", 158.680, 9.071],
  ["M9", 158.680, 14.404],
  ["M9", 164.680, 3.738],
  ["M9", 164.680, 9.071],
  ["M9", 164.680, 14.404],
  ["M9", 152.680, 53.738],
  ["M9", 152.680, 59.071],
  ["M9", 152.680, 64.404],
  ["M9", 158.680, 53.738],
  ["M9", 158.680, 59.071],
  ["M9", 158.680, 64.404],
  ["M9", 164.680, 53.738],
  ["M9", 164.680, 59.071],
  ["M9", 164.680, 64.404],
  ["M9", 152.680, 103.738],
  ["M9", 152.680, 109.071],
  ["M9", 152.680, 114.404],
  ["M9", 158.680, 103.738],
  ["M9", 158.680, 109.071],
  ["M9", 158.680, 114.404],
  ["M9", 164.680, 103.738],
  ["M9", 164.680, 109.071],
  ["M9", 164.680, 114.404],
  ["M9", 152.680, 153.738],
  ["M9", 152.680, 159.071],
  ["M9", 152.680, 164.404],
  ["M9", 158.680, 153.738],
  ["M9", 158.680, 159.071],
  ["M9", 158.680, 164.404],
  ["M9", 164.680, 153.738],
  ["M9", 164.680, 159.071],
  ["M9", 164.680, 164.404],
  ["M9", 152.680, 203.738],
  ["M9", 152.680, 209.071],
  ["M9", 152.680, 214.404],
  ["M9", 158.680, 203.738],
  ["M9", 158.680, 209.071],
  ["M9", 158.680, 214.404],
  ["M9", 164.680, 203.738],
  ["M9", 164.680, 209.071],
  ["M9", 164.680, 214.404],
  ["M9", 200.680, 3.738],
  ["M9", 200.680, 9.071],
  ["M9", 200.680, 14.404],
  ["M9", 206.680, 3.738],
  ["M9", 206.680, 9.071],
  ["M9", 206.680, 14.404],
  ["M9", 212.680, 3.738],
  ["M9", 212.680, 9.071],
  ["M9", 212.680, 14.404],
  ["M9", 200.680, 53.738],
  ["M9", 200.680, 59.071],
  ["M9", 200.680, 64.404],
  ["M9", 206.680, 53.738],
  ["M9", 206.680, 59.071],
  ["M9", 206.680, 64.404],
  ["M9", 212.680, 53.738],
  ["M9", 212.680, 59.071],
  ["M9", 212.680, 64.404],
  ["M9", 200.680, 103.738],
  ["M9", 200.680, 109.071],
  ["M9", 200.680, 114.404],
  ["M9", 206.680, 103.738],
  ["M9", 206.680, 109.071],
  ["M9", 206.680, 114.404],
  ["M9", 212.680, 103.738],
  ["M9", 212.680, 109.071],
  ["M9", 212.680, 114.404],
  ["M9", 200.680, 153.738],
  ["M9", 200.680, 159.071],
  ["M9", 200.680, 164.404],
  ["M9", 206.680, 153.738],
  ["M9", 206.680, 159.071],
  ["M9", 206.680, 164.404],
  ["M9", 212.680, 153.738],
  ["M9", 212.680, 159.071],
  ["M9", 212.680, 164.404],
  ["M9", 200.680, 203.738],
  ["M9", 200.680, 209.071],
  ["M9", 200.680, 214.404],
  ["M9", 206.680, 203.738],
  ["M9", 206.680, 209.071],
  ["M9", 206.680, 214.404],
  ["M9", 212.680, 203.738],
  ["M9", 212.680, 209.071],
  ["M9", 212.680, 214.404],
  ["M9", 254.680, 3.738],
  ["M9", 254.680, 9.071],
  ["M9", 254.680, 14.404],
  ["M9", 260.680, 3.738],
  ["M9", 260.680, 9.071],
  ["M9", 260.680, 14.404],
  ["M9", 266.680, 3.738],
  ["M9", 266.680, 9.071],
  ["M9", 266.680, 14.404],
  ["M9", 254.680, 53.738],
  ["M9", 254.680, 59.071],
  ["M9", 254.680, 64.404],
  ["M9", 260.680, 53.738],
  ["M9", 260.680, 59.071],
  ["M9", 260.680, 64.404],
  ["M9", 266.680, 53.738],
  ["M9", 266.680, 59.071],
  ["M9", 266.680, 64.404],
  ["M9", 254.680, 103.738],
  ["M9", 254.680, 109.071],
  ["M9", 254.680, 114.404],
  ["M9", 260.680, 103.738],
  ["M9", 260.680, 109.071],
  ["M9", 260.680, 114.404],
  ["M9", 266.680, 103.738],
  ["M9", 266.680, 109.071],
  ["M9", 266.680, 114.404],
  ["M9", 254.680, 153.738],
  ["M9", 254.680, 159.071],
  ["M9", 254.680, 164.404],
  ["M9", 260.680, 153.738],
  ["M9", 260.680, 159.071],
  ["M9", 260.680, 164.404],
  ["M9", 266.680, 153.738],
  ["M9", 266.680, 159.071],
  ["M9", 266.680, 164.404],
  ["M9", 254.680, 203.738],
  ["M9", 254.680, 209.071],
  ["M9", 254.680, 214.404],
  ["M9", 260.680, 203.738],
  ["M9", 260.680, 209.071],
  ["M9", 260.680, 214.404],
  ["M9", 266.680, 203.738],
  ["M9", 266.680, 209.071],
  ["M9", 266.680, 214.404],
  ["M9", 302.680, 3.738],
  ["M9", 302.680, 9.071],
  ["M9", 302.680, 14.404],
  ["M9", 308.680, 3.738],
  ["M9", 308.680, 9.071],
  ["M9", 308.680, 14.404],
  ["M9", 314.680, 3.738],
  ["M9", 314.680, 9.071],
  ["M9", 314.680, 14.404],
  ["M9", 302.680, 53.738],
  ["M9", 302.680, 59.071],
  ["M9", 302.680, 64.404],
  ["M9", 308.680, 53.738],
  ["M9", 308.680, 59.071],
  ["M9", 308.680, 64.404],
  ["M9", 314.680, 53.738],
  ["M9", 314.680, 59.071],
  ["M9", 314.680, 64.404],
  ["M9", 302.680, 103.738],
  ["M9", 302.680, 109.071],
  ["M9", 302.680, 114.404],
  ["M9", 308.680, 103.738],
  ["M9", 308.680, 109.071],
  ["M9", 308.680, 114.404],
  ["M9", 314.680, 103.738],
  ["M9", 314.680, 109.071],
  ["M9", 314.680, 114.404],
  ["M9", 302.680, 153.738],
  ["M9", 302.680, 159.071],
  ["M9", 302.680, 164.404],
  ["M9", 308.680, 153.738],
  ["M9", 308.680, 159.071],
  ["M9", 308.680, 164.404],
  ["M9", 314.680, 153.738],
  ["M9", 314.680, 159.071],
  ["M9", 314.680, 164.404],
  ["M9", 302.680, 203.738],
  ["M9", 302.680, 209.071],
  ["M9", 302.680, 214.404],
  ["M9", 308.680, 203.738],
  ["M9", 308.680, 209.071],
  ["M9", 308.680, 214.404],
  ["M9", 314.680, 203.738],
  ["M9", 314.680, 209.071],
  ["M9", 314.680, 214.404],
  ["M9", 350.680, 3.738],
  ["M9", 350.680, 9.071],
  ["M9", 350.680, 14.404],
  ["M9", 356.680, 3.738],
  ["M9", 356.680, 9.071],
  ["M9", 356.680, 14.404],
  ["M9", 362.680, 3.738],
  ["M9", 362.680, 9.071],
  ["M9", 362.680, 14.404],
  ["M9", 350.680, 53.738],
  ["M9", 350.680, 59.071],
  ["M9", 350.680, 64.404],
  ["M9", 356.680, 53.738],
  ["M9", 356.680, 59.071],
  ["M9", 356.680, 64.404],
  ["M9", 362.680, 53.738],
  ["M9", 362.680, 59.071],
  ["M9", 362.680, 64.404],
  ["M9", 350.680, 103.738],
  ["M9", 350.680, 109.071],
  ["M9", 350.680, 114.404],
  ["M9", 356.680, 103.738],
  ["M9", 356.680, 109.071],
  ["M9", 356.680, 114.404],
  ["M9", 362.680, 103.738],
  ["M9", 362.680, 109.071],
  ["M9", 362.680, 114.404],
  ["M9", 350.680, 153.738],
  ["M9", 350.680, 159.071],
  ["M9", 350.680, 164.404],
  ["M9", 356.680, 153.738],
  ["M9", 356.680, 159.071],
  ["M9", 356.680, 164.404],
  ["M9", 362.680, 153.738],
  ["M9", 362.680, 159.071],
  ["M9", 362.680, 164.404],
  ["M9", 350.680, 203.738],
  ["M9", 350.680, 209.071],
  ["M9", 350.680, 214.404],
  ["M9", 356.680, 203.738],
  ["M9", 356.680, 209.071],
  ["M9", 356.680, 214.404],
  ["M9", 362.680, 203.738],
  ["M9", 362.680, 209.071],
  ["M9", 362.680, 214.404],
  ["M9", 404.680, 3.738],
  ["M9", 404.680, 9.071],
  ["M9", 404.680, 14.404],
  ["M9", 410.680, 3.738],
  ["M9", 410.680, 9.071],
  ["M9", 410.680, 14.404],
  ["M9", 404.680, 53.738],
  ["M9", 404.680, 59.071],
  ["M9", 404.680, 64.404],
  ["M9", 410.680, 53.738],
  ["M9", 410.680, 59.071],
  ["M9", 410.680, 64.404],
  ["M9", 404.680, 103.738],
  ["M9", 404.680, 109.071],
  ["M9", 404.680, 114.404],
  ["M9", 410.680, 103.738],
  ["M9", 410.680, 109.071],
  ["M9", 410.680, 114.404],
  ["M9", 404.680, 153.738],
  ["M9", 404.680, 159.071],
  ["M9", 404.680, 164.404],
  ["M9", 410.680, 153.738],
  ["M9", 410.680, 159.071],
  ["M9", 410.680, 164.404],
  ["M9", 404.680, 203.738],
  ["M9", 404.680, 209.071],
  ["M9", 404.680, 214.404],
  ["M9", 410.680, 203.738],
  ["M9", 410.680, 209.071],
  ["M9", 410.680, 214.404],
]
sources.VSS = [
  ["M9", 30.080, 28.738],
  ["M9", 30.080, 34.071],
  ["M9", 30.080, 39.404],
  ["M9", 36.080, 28.738],
  ["M9", 36.080, 34.071],
  ["M9", 36.080, 39.404],
  ["M9", 30.080, 78.738],
  ["M9", 30.080, 84.071],
  ["M9", 30.080, 89.404],
  ["M9", 36.080, 78.738],
  ["M9", 36.080, 84.071],
  ["M9", 36.080, 89.404],
  ["M9", 30.080, 128.738],
  ["M9", 30.080, 134.071],
  ["M9", 30.080, 139.404],
  ["M9", 36.080, 128.738],
  ["M9", 36.080, 134.071],
  ["M9", 36.080, 139.404],
  ["M9", 30.080, 178.738],
  ["M9", 30.080, 184.071],
  ["M9", 30.080, 189.404],
  ["M9", 36.080, 178.738],
  ["M9", 36.080, 184.071],
  ["M9", 36.080, 189.404],
  ["M9", 78.080, 28.738],
  ["M9", 78.080, 34.071],
  ["M9", 78.080, 39.404],
  ["M9", 84.080, 28.738],
  ["M9", 84.080, 34.071],
  ["M9", 84.080, 39.404],
  ["M9", 90.080, 28.738],
  ["M9", 90.080, 34.071],
  ["M9", 90.080, 39.404],
  ["M9", 78.080, 78.738],
  ["M9", 78.080, 84.071],
  ["M9", 78.080, 89.404],
  ["M9", 84.080, 78.738],
  ["M9", 84.080, 84.071],
  ["M9", 84.080, 89.404],
  ["M9", 90.080, 78.738],
  ["M9", 90.080, 84.071],
  ["M9", 90.080, 89.404],
  ["M9", 78.080, 128.738],
  ["M9", 78.080, 134.071],
  ["M9", 78.080, 139.404],
  ["M9", 84.080, 128.738],
  ["M9", 84.080, 134.071],
  ["M9", 84.080, 139.404],
  ["M9", 90.080, 128.738],
  ["M9", 90.080, 134.071],
  ["M9", 90.080, 139.404],
  ["M9", 78.080, 178.738],
  ["M9", 78.080, 184.071],
  ["M9", 78.080, 189.404],
  ["M9", 84.080, 178.738],
  ["M9", 84.080, 184.071],
  ["M9", 84.080, 189.404],
  ["M9", 90.080, 178.738],
  ["M9", 90.080, 184.071],
  ["M9", 90.080, 189.404],
  ["M9", 126.080, 28.738],
  ["M9", 126.080, 34.071],
  ["M9", 126.080, 39.404],
  ["M9", 132.080, 28.738],
  ["M9", 132.080, 34.071],
  ["M9", 132.080, 39.404],
  ["M9", 138.080, 28.738],
  ["M9", 138.080, 34.071],
  ["M9", 138.080, 39.404],
  ["M9", 126.080, 78.738],
  ["M9", 126.080, 84.071],
  ["M9", 126.080, 89.404],
  ["M9", 132.080, 78.738],
  ["M9", 132.080, 84.071],
  ["M9", 132.080, 89.404],
  ["M9", 138.080, 78.738],
  ["M9", 138.080, 84.071],
  ["M9", 138.080, 89.404],
  ["M9", 126.080, 128.738],
  ["M9", 126.080, 134.071],
  ["M9", 126.080, 139.404],
  ["M9", 132.080, 128.738],
  ["M9", 132.080, 134.071],
  ["M9", 132.080, 139.404],
  ["M9", 138.080, 128.738],
  ["M9", 138.080, 134.071],
  ["M9", 138.080, 139.404],
  ["M9", 126.080, 178.738],
  ["M9", 126.080, 184.071],
  ["M9", 126.080, 189.404],
  ["M9", 132.080, 178.738],
  ["M9", 132.080, 184.071],
  ["M9", 132.080, 189.404],
  ["M9", 138.080, 178.738],
  ["M9", 138.080, 184.071],
  ["M9", 138.080, 189.404],
  ["M9", 180.080, 28.738],
  ["M9", 180.080, 34.071],
  ["M9", 180.080, 39.404],
  ["M9", 186.080, 28.738],
  ["M9", 186.080, 34.071],
  ["M9", 186.080, 39.404],
  ["M9", 180.080, 78.738],
  ["M9", 180.080, 84.071],
  ["M9", 180.080, 89.404],
  ["M9", 186.080, 78.738],
  ["M9", 186.080, 84.071],
  ["M9", 186.080, 89.404],
  ["M9", 180.080, 128.738],
  ["M9", 180.080, 134.071],
  ["M9", 180.080, 139.404],
  ["M9", 186.080, 128.738],
  ["M9", 186.080, 134.071],
  ["M9", 186.080, 139.404],
  ["M9", 180.080, 178.738],
  ["M9", 180.080, 184.071],
  ["M9", 180.080, 189.404],
  ["M9", 186.080, 178.738],
  ["M9", 186.080, 184.071],
  ["M9", 186.080, 189.404],
  ["M9", 228.080, 28.738],
  ["M9", 228.080, 34.071],
  ["M9", 228.080, 39.404],
  ["M9", 234.080, 28.738],
  ["M9", 234.080, 34.071],
  ["M9", 234.080, 39.404],
  ["M9", 240.080, 28.738],
  ["M9", 240.080, 34.071],
  ["M9", 240.080, 39.404],
  ["M9", 228.080, 78.738],
  ["M9", 228.080, 84.071],
  ["M9", 228.080, 89.404],
  ["M9", 234.080, 78.738],
  ["M9", 234.080, 84.071],
  ["M9", 234.080, 89.404],
  ["M9", 240.080, 78.738],
  ["M9", 240.080, 84.071],
  ["M9", 240.080, 89.404],
  ["M9", 228.080, 128.738],
  ["M9", 228.080, 134.071],
  ["M9", 228.080, 139.404],
  ["M9", 234.080, 128.738],
  ["M9", 234.080, 134.071],
  ["M9", 234.080, 139.404],
  ["M9", 240.080, 128.738],
  ["M9", 240.080, 134.071],
  ["M9", 240.080, 139.404],
  ["M9", 228.080, 178.738],
  ["M9", 228.080, 184.071],
  ["M9", 228.080, 189.404],
  ["M9", 234.080, 178.738],
  ["M9", 234.080, 184.071],
  ["M9", 234.080, 189.404],
  ["M9", 240.080, 178.738],
  ["M9", 240.080, 184.071],
  ["M9", 240.080, 189.404],
  ["M9", 276.080, 28.738],
  ["M9", 276.080, 34.071],
  ["M9", 276.080, 39.404],
  ["M9", 282.080, 28.738],
  ["M9", 282.080, 34.071],
  ["M9", 282.080, 39.404],
  ["M9", 288.080, 28.738],
  ["M9", 288.080, 34.071],
  ["M9", 288.080, 39.404],
  ["M9", 276.080, 78.738],
  ["M9", 276.080, 84.071],
  ["M9", 276.080, 89.404],
  ["M9", 282.080, 78.738],
  ["M9", 282.080, 84.071],
  ["M9", 282.080, 89.404],
  ["M9", 288.080, 78.738],
  ["M9", 288.080, 84.071],
  ["M9", 288.080, 89.404],
  ["M9", 276.080, 128.738],
  ["M9", 276.080, 134.071],
  ["M9", 276.080, 139.404],
  ["M9", 282.080, 128.738],
  ["M9", 282.080, 134.071],
  ["M9", 282.080, 139.404],
  ["M9", 288.080, 128.738],
  ["M9", 288.080, 134.071],
  ["M9", 288.080, 139.404],
  ["M9", 276.080, 178.738],
  ["M9", 276.080, 184.071],
  ["M9", 276.080, 189.404],
  ["M9", 282.080, 178.738],
  ["M9", 282.080, 184.071],
  ["M9", 282.080, 189.404],
  ["M9", 288.080, 178.738],
  ["M9", 288.080, 184.071],
  ["M9", 288.080, 189.404],
  ["M9", 330.080, 28.738],
  ["M9", 330.080, 34.071],
  ["M9", 330.080, 39.404],
  ["M9", 336.080, 28.738],
  ["M9", 336.080, 34.071],
  ["M9", 336.080, 39.404],
  ["M9", 330.080, 78.738],
  ["M9", 330.080, 84.071],
  ["M9", 330.080, 89.404],
  ["M9", 336.080, 78.738],
  ["M9", 336.080, 84.071],
  ["M9", 336.080, 89.404],
  ["M9", 330.080, 128.738],
  ["M9", 330.080, 134.071],
  ["M9", 330.080, 139.404],
  ["M9", 336.080, 128.738],
  ["M9", 336.080, 134.071],
  ["M9", 336.080, 139.404],
  ["M9", 330.080, 178.738],
  ["M9", 330.080, 184.071],
  ["M9", 330.080, 189.404],
  ["M9", 336.080, 178.738],
  ["M9", 336.080, 184.071],
  ["M9", 336.080, 189.404],
  ["M9", 378.080, 28.738],
  ["M9", 378.080, 34.071],
  ["M9", 378.080, 39.404],
  ["M9", 384.080, 28.738],
  ["M9", 384.080, 34.071],
  ["M9", 384.080, 39.404],
  ["M9", 390.080, 28.738],
  ["M9", 390.080, 34.071],
  ["M9", 390.080, 39.404],
  ["M9", 378.080, 78.738],
  ["M9", 378.080, 84.071],
  ["M9", 378.080, 89.404],
  ["M9", 384.080, 78.738],
  ["M9", 384.080, 84.071],
  ["M9", 384.080, 89.404],
  ["M9", 390.080, 78.738],
  ["M9", 390.080, 84.071],
  ["M9", 390.080, 89.404],
  ["M9", 378.080, 128.738],
  ["M9", 378.080, 134.071],
  ["M9", 378.080, 139.404],
  ["M9", 384.080, 128.738],
  ["M9", 384.080, 134.071],
  ["M9", 384.080, 139.404],
  ["M9", 390.080, 128.738],
  ["M9", 390.080, 134.071],
  ["M9", 390.080, 139.404],
  ["M9", 378.080, 178.738],
  ["M9", 378.080, 184.071],
  ["M9", 378.080, 189.404],
  ["M9", 384.080, 178.738],
  ["M9", 384.080, 184.071],
  ["M9", 384.080, 189.404],
  ["M9", 390.080, 178.738],
  ["M9", 390.080, 184.071],
  ["M9", 390.080, 189.404],
]
