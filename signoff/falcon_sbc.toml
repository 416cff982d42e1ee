include = ["signoff/falcon_sbc.limits.toml", "signoff/falcon_sbc.sources.toml"]
design = "designs/falcon_sbc.json"
related_clocks = [["clk", "mem_clk"]]

# The tile's views are those of the routed tile. CI gives -D tile_views=build/sbc_tile/early,
# the placed tile's, for the early check of the synthesized top.
[vars]
tile_views = "build/sbc_tile"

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

# SCAN
# The top's flops become scan flops after the floorplan and are stitched after global
# placement. Each tile heads a core chain, so its scan_in pin stays on its port.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_mem_*", "scan_ring_*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement, each core chain from a tile's scan_out pin to its scan_out port"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "sbc_tile"
lef = "$tile_views/sbc_tile.lef"
gds = "build/sbc_tile/final.gds"
lib = { slow = "$tile_views/sbc_tile_SS.lib", typical = "$tile_views/sbc_tile_TT.lib", fast = "$tile_views/sbc_tile_FF.lib" }

# POWER
[power]
workload = "test=sustained"

# CROSSINGS
# clk and mem_clk share one source and are timed together. ring_clk is asynchronous
# to both, and every transfer with the ring is a four-phase handshake.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
reason = "ring reset, asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings_request", "u_ring.snapshot_request", "u_job_in.settings_ack", "u_counters.snapshot_ack"]
reason = "request and acknowledge levels of the settings and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
reason = "registered core reset, read by the ring as a level so that it starts no handshake while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_value"]
to = ["u_job_in.job_enable", "u_job_in.fill_enable", "u_job_in.tile_enable", "u_job_in.survivor_limit"]
reason = "settings are held by the ring from the request until the acknowledge, and loaded in the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.held_jobs", "u_counters.held_survivors", "u_counters.held_pops", "u_counters.held_dropped", "u_counters.held_fills"]
to = ["u_ring.data_stage", "u_ring.address"]
reason = "held counter values are stable from the snapshot acknowledge until the next request, and the ring reads them only once the synchronized acknowledge has set snapshot ready (the address field is part of the shift register)"
