source /opt/signoff/sdc.tcl

set shift_period 10000.0

# SHIFT CLOCKS
# The tester drives the same 100 MHz clock into every clock port, so the three clocks
# share period and phase and are timed together, apart from the crossings at the end.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name mem_clk -period $shift_period [get_ports mem_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs and stack register files have only a typical view, so their own
# delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shifting selects the scan inputs and takes the reset synchronizers out of the path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, and with test_mode high they
# reach the reset registers directly.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# STAGING SRAMS
# While the chains shift, a staging write can store whatever the fill register holds at
# whatever address, and that is the moving scan pattern, which no test defines as SRAM
# contents; the staging clock gates pass the clock whatever their enable. The fill
# register's paths into the SRAMs and those gates therefore have no hold check in shift.
set_false_path -hold -from [get_cells {u_fill/held_slot* u_fill/held_plane* u_fill/held_data*}] -to [get_pins {u_job_in/g_staging*u_macro/addr_in* u_job_in/g_staging*u_macro/wd_in* u_job_in/g_staging*u_macro/we_in u_job_in/g_staging*u_macro/ce_in u_job_in/g_staging*u_icg/ENA}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# CORE SCAN CHAINS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# JOB AND POP PORTS
set core_inputs [get_ports {job_valid job_ray[*] job_slot[*] job_ref[*] job_coef[*] job_tmin[*] job_tmax[*]}]
set core_outputs [get_ports {job_ready job_credit_valid job_credit_ray[*]}]
set_input_delay {*}$outside -max 355 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 355 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set pop_inputs [get_ports {pop_valid pop_ray[*]}]
set pop_outputs [get_ports {pop_ready pop_rsp_valid pop_rsp_hit pop_rsp_count[*] pop_rsp_ref[*] pop_rsp_record[*] pop_avail[*]}]
set_input_delay {*}$outside -max 400 $pop_inputs
set_input_delay {*}$outside -min 0 $pop_inputs
set_output_delay {*}$outside -max 400 $pop_outputs
set_output_delay {*}$outside -min 0 $pop_outputs

# MEMORY INTERFACE CHAIN AND FILL PORT
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_mem_in]
set_input_delay {*}$outside -min 0 [get_ports scan_mem_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_mem_out]
set_output_delay {*}$outside -min 0 [get_ports scan_mem_out]
set fill_inputs [get_ports {fill_valid fill_slot[*] fill_plane[*] fill_data[*]}]
set_input_delay {*}$outside -max 355 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 355 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# RING CHAIN AND RING PORT
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_ring_in]
set_input_delay {*}$outside -min 0 [get_ports scan_ring_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_ring_out]
set_output_delay {*}$outside -min 0 [get_ports scan_ring_out]
set ring_inputs [get_ports {ring_in ring_in_frame}]
set ring_outputs [get_ports {ring_out ring_out_frame}]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# RING AND CORE CROSSINGS
# A capture cycle pulses clk and mem_clk together or ring_clk alone, never both, and the
# flops that take a value across the two groups are masked in every pattern. A crossing is
# therefore never launched and captured at one edge, so the crossing paths into these
# endpoints have no hold check here. They keep a bound of one shift period, the least time
# from the other group's last shift edge to the capture edge.
set ring_to_core [get_pins {u_job_in/u_request_sync?first_stage*/D u_counters/u_request_sync?first_stage*/D}]
lappend ring_to_core {*}[get_pins {u_job_in/job_enable*/D u_job_in/fill_enable*/D u_job_in/tile_enable*/D u_job_in/survivor_limit*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set core_to_ring [get_pins {u_ring/u_settings_ack_sync?first_stage*/D u_ring/u_snapshot_ack_sync?first_stage*/D u_ring/u_core_reset_sync?first_stage*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
set held_counters [get_cells {u_counters/held_*}]
set_max_delay $shift_period -ignore_clock_latency -from $held_counters -to [get_clocks ring_clk]
set_false_path -hold -from $held_counters -to [get_clocks ring_clk]
