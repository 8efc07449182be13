include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth.v"
def = "build/mlsd_tile/final.def"
gds = "build/mlsd_tile/final.gds"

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
