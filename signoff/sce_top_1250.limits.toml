# The 1,250 MHz grade of the engine's top, on the same die as the 1,125 MHz
# design. The scratchpad's arbiter and its route are where they were, so the
# port keeps 578 ps outside and leaves 222 ps inside.
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[goal]]
figure = "bench_cycles_per_voxel"
max = 24

# Die of the 1,125 MHz design: 415.152 x 222.21 um
[[goal]]
figure = "die_area_um2"
min = 92250.0
max = 92252.0

# Power envelope of the 1,125 MHz engine (148.96 mW, release 1.1), so that the
# chip's supply and thermal plan serve both grades: the whole engine, the
# partitions' own runs included, on the sign-off workload at the typical corner
[[goal]]
figure = "power_mw"
max = 149.0
