# CLOCKS
# The timing views carry no port drivers, uncertainty or derates, because the parent
# applies its own to the block's arcs.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name mem_clk -period 7110.4 [get_ports mem_clk]
create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# MODE
# The views are of functional operation, with scan shift off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
