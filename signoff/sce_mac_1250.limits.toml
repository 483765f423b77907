# The 1,250 MHz grade of the multiply array, in the same outline as the
# 1,125 MHz design.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3.0 mW per 64x256 macro at 1,125 MHz, scaled to 1,250 MHz
[power]
macro_mw.fakeram7_64x256 = 3.34

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline of the 1,125 MHz array: 78.192 x 155.25 um
[[goal]]
figure = "die_area_um2"
min = 12138.5
max = 12140.0
