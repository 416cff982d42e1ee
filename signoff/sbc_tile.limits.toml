kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile estimate of 24,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]               # every clock, every mode
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888             # 1.125 GHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

# OUTLINE (at RTL freeze)

[[goal]]                       # near-square tile at 58% starting utilization, 74.736 x 89.64 um
figure = "die_area_um2"
max = 6700.0
