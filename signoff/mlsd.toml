include = "signoff/mlsd.limits.toml"
design = "designs/mlsd.json"
patience = 4

[files]
synth = "build/mlsd/synth.v"
def = "build/mlsd/final.def"
gds = "build/mlsd/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mlsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mlsd.shift.sdc"]

[[macro]]
name = "mlsd_tile"
lef = "build/mlsd_tile/views/mlsd_tile.lef"
gds = "build/mlsd_tile/final.gds"
lib = { slow = "build/mlsd_tile/views/mlsd_tile_SS.lib", typical = "build/mlsd_tile/views/mlsd_tile_TT.lib", fast = "build/mlsd_tile/views/mlsd_tile_FF.lib" }

# scan ports carry no function in func mode; a token budget keeps their paths timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
