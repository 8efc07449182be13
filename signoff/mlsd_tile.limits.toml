# window-engine tile, 16 copies in the top
kind = "block"
kit = "asap7"

# planned 26,000 cells
cells = 26000

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the tile's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# M6 is the tile's last layer; a third of its tracks stay free for the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at 58% starting utilization, 72.576 x 114.48 um, from the trial synthesis
[[goal]]
figure = "die_area_um2"
max = 8309
