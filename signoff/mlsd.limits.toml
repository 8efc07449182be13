# lane detector top, with 16 hardened tiles
kind = "block"
kit = "asap7"

# planned 14,000 cells of its own
cells = 14000

# crossings and asynchronous resets
[timing]
max_delay_ns = 1.25

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# fabric clock, AHB-Lite only
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples from the equalizer, west edge
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# decisions to the FEC, past the east edge
[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.6]

# AHB-Lite, south edge
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# fabric reset, released synchronously like the AHB inputs
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

# drivers and loads of every port, functional
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# tester side in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained workload at the highest admissible input rate
[[goal]]
figure = "bench_symbols_per_cycle"
min = 33.21

[[goal]]
figure = "bench_dropped_windows"
max = 0

# latency constant, and at most D + 36 cycles
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_beyond_window"
value = "bench_latency_cycles - bench_window_symbols"
max = 36

# outline of the top, 663.552 x 326.97 um: two rows of eight tiles at 58%, spine, channels and margins
[[goal]]
figure = "die_area_um2"
max = 216962
