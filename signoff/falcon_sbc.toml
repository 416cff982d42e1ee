include = "signoff/falcon_sbc.limits.toml"
design = "designs/falcon_sbc.json"
related_clocks = [["clk", "mem_clk"]]

[files]
synth = "build/falcon_sbc/1_synth.v"
odb = "build/falcon_sbc/final.odb"
gds = "build/falcon_sbc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/falcon_sbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/falcon_sbc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "sbc_tile"
lef = "build/sbc_tile/sbc_tile.lef"
gds = "build/sbc_tile/final.gds"
lib = { slow = "build/sbc_tile/sbc_tile_SS.lib", typical = "build/sbc_tile/sbc_tile_TT.lib", fast = "build/sbc_tile/sbc_tile_FF.lib" }

# POWER
[power]
workload = "test=sustained"
