kind = "block"
kit = "ihp-sg13g2"
cells = 60000

# The 125 MHz speed grade of the chip: the clk period and the depth bus
# clocks change, every other clock, port budget, grid target and the outline
# stay as in baghlan.limits.toml.
[limits]
ir_drop_pct = 1.6

# The chip's ports are the bond pads' TopMetal2 pins, which routing.top_layer
# would count, so signal wires of the core are held to Metal5 by the
# project's own layout check instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "dclk*"
modes = ["func", "bist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dep_*"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["pix_*", "dep_*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "lane_cycles_per_pixel"
value = "bench_cycles_per_pixel * bench_lanes"
max = 32.08

# Outline of the chip: core 2,332.26 um square at 52% utilization inside a
# 3,059 um square die.
[[goal]]
figure = "die_area_um2"
max = 9.36e6
