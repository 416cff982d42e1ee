source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
open_top_stage 4_1_global

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis, so those get a buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {port value} $case_ports {
  buffer_port $port $port_buffer
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_all_nets -max_wire_length $max_wire_length
move_off_tiles
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_stage 4_2_design

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_utilization 70
move_off_tiles
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_stage 4_3_timing
save_stage 4_place
