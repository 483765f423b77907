# The 1,250 MHz grade of the search lane: the same function with the key-bank
# parity in its RTL, in the same outline as the 1,125 MHz design.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2.2 mW per 256x64 macro at 1,125 MHz, scaled to 1,250 MHz
[power]
macro_mw.fakeram_256x64 = 2.45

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

# Outline of the 1,125 MHz lane: 70.848 x 166.59 um
[[goal]]
figure = "die_area_um2"
min = 11802.0
max = 11803.5
