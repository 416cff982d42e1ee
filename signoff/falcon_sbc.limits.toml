kind = "block"
kit = "asap7"
cells = 36000                  # twice the top's own estimate of 18,000; tiles are hardened

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS

[[timing.clock]]               # every clock, every mode
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888             # core, 1.125 GHz

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 7.1104             # memory interface, exactly eight core periods

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                # ring, 250 MHz, asynchronous

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock port

# PORTS

[[timing.port]]                # drivers and loads of every port
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]                # west, from the traversal unit
name = ["job_*", "fill_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]                # east, to the intersector
name = ["pop_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                # south, register ring
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]                # south, scan
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# GOALS

[[goal]]                       # sustained run of the testbench
figure = "bench_tests_per_cycle"
min = 16.0

[[goal]]                       # job accept to readable record, without contention
figure = "bench_latency_cycles"
max = 18

# OUTLINE (at RTL freeze)

[[goal]]                       # square top around the 4 x 4 array of 58% tiles with 12 um channels, 434.16 um
figure = "die_area_um2"
max = 188500.0
