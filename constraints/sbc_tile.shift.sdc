# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every flop takes its scan input for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chain
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, whose wires at the top do not change with the tester clock
set functional_inputs [get_ports {in_* rst scan_en}]
set_input_delay {*}$outside -max 600 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 600 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]
