include = "signoff/mlsd.limits.toml"
design = "designs/mlsd.json"
patience = 4

# a tile counts with the power of its recorded sign-off run, also where the top is judged
# without a tile run in the same build
[power]
macro_mw.mlsd_tile = 9.2414

# release 2.0 keeps release 1.4's ports, pins, pin order and outline; the start holds that top's
# die, rows, tracks, pins, taps and the 16 tiles in their places
[frozen]
start = "signoff/start/mlsd.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the lane's power with 16 tiles at their goal, and the top's own cells at most 21.6 mW (20.85 mW
# in release 1.4, run R5); the specification, Power
[[goal]]
figure = "power_mw"
max = 197

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 21.6

[files]
synth = "build/mlsd/synth.v"
def = "build/mlsd/final.def"
gds = "build/mlsd/final.gds"

# the DROPS and LATE clears swapped in the core's register decode
[[fault]]
patch = "tests/faults/clear_decode.patch"
fails = "bench"

# the write hold after a core reset cut back to three cycles, caught by the reset-pulse run outside
# the sign-off bench
[[fault]]
patch = "tests/faults/reset_hold.patch"
command = "make bench-resets"
says = "FAIL reset_pulses write CTRL"

# REVISION decoded at 0x024 instead of 0x020
[[fault]]
patch = "tests/faults/revision_decode.patch"
fails = "bench"

# the readout's state 3 taken as best without its compare against state 0, caught by the readout
# bench outside the sign-off bench
[[fault]]
patch = "tests/faults/readout_best3.patch"
command = "make readout"
says = "FAIL readout: output cycle"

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
report = "build/signoff/mlsd_tile/report.json"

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

# core reset: released through the cleared pair, and two ordinary flops follow
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_synchronizer.first_n", "u_reset_synchronizer.second_n", "u_reset_synchronizer.delayed_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous; it clears the first pair at once and is released through it, and the scan bypass of that pair reaches the third flop"

# handshake levels and the core-up flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.snapshot_acknowledge", "u_ahb_slave.write_request", "u_core_registers.snapshot_request", "u_core_registers.write_acknowledge", "u_core_registers.up_delay[11]"]
reason = "request and acknowledge levels of the write and snapshot handshakes, and the core-up flag, each through a two-flop synchronizer"

# held words of the two handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_data", "u_ahb_slave.write_address"]
to = ["u_core_registers.captured_data", "u_core_registers.captured_address"]
reason = "held in the fabric while the write request is high, and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.snapshot"]
to = ["u_ahb_slave.shadow"]
reason = "held in the core while the snapshot request is high, and copied once the synchronized request is seen"

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bursts are taken as single transfers, so SEQ and NONSEQ are alike and only htrans[1] is read; protection is not used; hwdata bits 14, 15 and 24 to 31 lie in no field of a writable register, so they are ignored"
