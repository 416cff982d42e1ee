source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

open_stage 2_floorplan

# FLOORPLAN CHECKS
# Macros and supplies are checked before the placer runs, so that CI fails early.
check_macros
check_supplies 0

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so those get their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {port value} $case_ports {
  buffer_port $port $port_buffer
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
source $flow_dir/chains.tcl
estimate_parasitics -placement

# CHECKS
# Cells are not legal yet, so the grid is checked for its own connections only.
global_connect
check_constraints
check_macros
check_supplies 0

report_stage 3_gpl
save_stage 3_gpl
