include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth.v"
def = "build/mlsd_tile/final.def"
gds = "build/mlsd_tile/final.gds"

# the top is placed on the tile's abstract, so release 2.0 keeps release 1.4's ports, pins, pin
# order and outline; the start holds that tile's die, rows, tracks, pins and taps
[frozen]
start = "signoff/start/mlsd_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]

# release 2.0 cuts the tile's power by a fifth, from release 1.4's 13.6997 mW (run R5); the
# specification, Power
[[goal]]
figure = "power_mw"
max = 10.96

[[mode]]
name = "func"
sdc = ["sdc/mlsd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mlsd_tile.shift.sdc"]

# tile port budgets, from the spine's timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
