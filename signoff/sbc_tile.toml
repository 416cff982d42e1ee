include = "signoff/sbc_tile.limits.toml"
design = "designs/sbc_tile.json"

[files]
synth = "build/sbc_tile/1_synth.v"
odb = "build/sbc_tile/final.odb"
gds = "build/sbc_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_tile.shift.sdc"]

# TILE PORT BUDGETS
# The top's wires to and from the tile take 600 ps of each path, and scan
# shift takes the 4 ns of the top's scan ports. The derivation is in the
# specification, section on the tile port budgets.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["in_*", "rst", "scan_en", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

# MACROS
# The top's testbench runs the tile inside the top, whose staging and stack
# memories need their models.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# POWER
# The bench has twelve runs; power is taken over the sustained one.
[power]
workload = "test=sustained"
