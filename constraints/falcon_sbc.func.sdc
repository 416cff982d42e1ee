source /opt/signoff/sdc.tcl

set core_period 888.8
set memory_period 7110.4
set ring_period 4000.0

# CORE AND MEMORY INTERFACE CLOCKS
# mem_clk is divided by eight from the source of clk outside the block, with rising edges
# aligned, so both are created with edges at zero and timed together as related clocks. The
# fill handshake then crosses between them as ordinary single-cycle paths, and the fill
# register as the two-cycle paths below.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name mem_clk -period $memory_period [get_ports mem_clk]

# RING CLOCK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MARGINS
set setup_margin 27
set hold_margin 8
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# CORE TO MEMORY CLOCK OFFSET
# The block tolerates mem_clk arriving at its pin up to 50 ps before or after clk. The
# fill register and its handshake cross between the two clocks on paths inside the block,
# which the parent cannot time from the port arcs of the timing models, so the
# offset is added to the uncertainty of every path between them, in both directions.
set pin_offset 50.0
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks mem_clk] -setup [expr {$setup_margin + $pin_offset}]
set_clock_uncertainty -from [get_clocks mem_clk] -to [get_clocks clk] -setup [expr {$setup_margin + $pin_offset}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks mem_clk] -hold [expr {$hold_margin + $pin_offset}]
set_clock_uncertainty -from [get_clocks mem_clk] -to [get_clocks clk] -hold [expr {$hold_margin + $pin_offset}]

# FILL REGISTER INTO THE CORE
# The fill register (held_slot, held_plane and held_data, loaded at mem_clk edges) reaches
# the core only through the staging write: the SRAMs' address, write data, chip and write
# enables and clock gate enables, and the reuse check of a write to the staging output
# register's slot. A fill accepted at mem_clk edge M is seen by the core at clk edge M+1
# and written at M+2 at the earliest, and the fill before it was accepted at M-8 or earlier
# and is written by M-1, since the forced bubble gives every fill a free edge by the
# seventh clk edge after its acceptance. No staging write happens at M or M+1, and with no
# write every use of the register is masked, so each of its paths into the core has two
# clk periods (setup at M+2). Hold stays at the launch edge, except into the staging
# SRAMs and their clock gates: no write at M can take the new value, and in a test
# capture, where clk and mem_clk are pulsed together from any state, the SRAMs are in no
# chain, so their hold is checked against M-1.
set fill_register [get_cells {u_fill/held_slot* u_fill/held_plane* u_fill/held_data*}]
set staging_inputs [get_pins {u_job_in/g_staging*u_macro/addr_in* u_job_in/g_staging*u_macro/wd_in* u_job_in/g_staging*u_macro/we_in u_job_in/g_staging*u_macro/ce_in u_job_in/g_staging*u_icg/ENA}]
set_multicycle_path 2 -setup -end -from $fill_register -to [get_clocks clk]
set_multicycle_path 1 -hold -end -from $fill_register -to [get_clocks clk]
set_multicycle_path 2 -hold -end -from $fill_register -to $staging_inputs

# DERATES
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
# Functional operation holds scan shift off and leaves the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# JOB PORT
set job_inputs [get_ports {job_valid job_ray[*] job_slot[*] job_ref[*] job_coef[*] job_tmin[*] job_tmax[*]}]
set job_outputs [get_ports {job_ready job_credit_valid job_credit_ray[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 $job_inputs
set_input_delay {*}$outside -min 0 $job_inputs
set_output_delay {*}$outside -max 355 $job_outputs
set_output_delay {*}$outside -min 0 $job_outputs

# POP PORT
set pop_inputs [get_ports {pop_valid pop_ray[*]}]
set pop_outputs [get_ports {pop_ready pop_rsp_valid pop_rsp_hit pop_rsp_count[*] pop_rsp_ref[*] pop_rsp_record[*] pop_avail[*]}]
set_input_delay {*}$outside -max 400 $pop_inputs
set_input_delay {*}$outside -min 0 $pop_inputs
set_output_delay {*}$outside -max 400 $pop_outputs
set_output_delay {*}$outside -min 0 $pop_outputs

# FILL PORT
set fill_inputs [get_ports {fill_valid fill_slot[*] fill_plane[*] fill_data[*]}]
set fill_outputs [get_ports {fill_ready}]
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 355 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 355 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# RING PORT
set ring_inputs [get_ports {ring_in ring_in_frame}]
set ring_outputs [get_ports {ring_out ring_out_frame}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# RESETS
# Both resets assert asynchronously at the reset synchronizers and are released through
# them, so each is bounded to one core period and has no hold check. The zero input
# delays only mark the ports as constrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE
# The settings and snapshot requests enter the core through two-flop synchronizers. The
# settings value is held from request to acknowledge and loaded only after the synchronized
# request, so it is bounded to one core period, which is less than the synchronizer delay.
set ring_to_core [get_pins {u_job_in/u_request_sync?first_stage*/D u_counters/u_request_sync?first_stage*/D}]
lappend ring_to_core {*}[get_pins {u_job_in/job_enable*/D u_job_in/fill_enable*/D u_job_in/tile_enable*/D u_job_in/survivor_limit*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# CORE TO RING
# The acknowledges and the core reset enter the ring through two-flop synchronizers. The
# held counters stay fixed from the snapshot to its acknowledge, which the ring sees two
# ring edges later, so the same one-period bound covers them.
set core_to_ring [get_pins {u_ring/u_settings_ack_sync?first_stage*/D u_ring/u_snapshot_ack_sync?first_stage*/D u_ring/u_core_reset_sync?first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
set held_counters [get_cells {u_counters/held_*}]
set_max_delay $core_period -ignore_clock_latency -from $held_counters -to [get_clocks ring_clk]
set_false_path -hold -from $held_counters -to [get_clocks ring_clk]

# SCAN PORTS
# Scan data moves only in shift, which the shift constraints time. In functional operation
# the tester holds the scan inputs low, and nothing reads the scan outputs, so their paths
# are cut. The zero output delays only mark those ports as constrained.
set_case_analysis 0 [get_ports {scan_in[*] scan_mem_in scan_ring_in}]
set_output_delay -clock clk 0 [get_ports {scan_out[*]}]
set_output_delay -clock mem_clk 0 [get_ports scan_mem_out]
set_output_delay -clock ring_clk 0 [get_ports scan_ring_out]
set_false_path -to [get_ports {scan_out[*] scan_mem_out scan_ring_out}]
