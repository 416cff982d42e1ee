# CLOCK
# The views carry no port drivers, uncertainty or derates, because the top
# applies its own to the tile's arcs. Scan is left free so its arcs are kept.
create_clock -name clk -period 888.8 [get_ports clk]
