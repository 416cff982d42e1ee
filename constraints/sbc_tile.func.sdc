# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift paths are timed in the shift mode, so the scan enable is held low for capture.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west, from the staging output register
set west_inputs [get_ports {in_* rst scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# east, to the sort input register
set east_outputs [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
