source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
open_top_built 5_cts placement

# GLOBAL ROUTE
# Signals and clocks route on M2 to M7. Over the tiles only M6 and M7 are free, and the
# nets that cross the array have no repeater there. The resistance-aware router takes
# them up to M6 and M7 (a tile output to the sort read -62 ps with it and -304 ps
# without, on the top of 29fce0b), but on this top it spent three minutes on each
# iteration against overflow and did not end within 30 minutes, with or without a layer
# adjustment. The plain router is used, and the long nets are left to the repair below.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_1_grt SS FF

# REPAIR ON ROUTED WIRES
# Routed wires are longer and higher than the placement estimate, so slew and setup are
# repaired once more and the moved cells are routed again. Hold is repaired after the
# tree, on placement wires: a hold repair here, on the global-route wires of a top of
# this flow, had not ended its first pass over 1,889 endpoints after 45 minutes.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
move_out_of_array
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_2_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 70
global_route -start_incremental
move_out_of_array
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check has nothing to find and the
# kit has no diode to insert. It runs so that a rule added to the LEF would show.
check_antennas -report_file $build/reports/6_antennas.rpt

# CHECKS
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
clock_report $build/reports/6_clock.rpt [list SS $tile_lib(slow) FF $tile_lib(fast)]
report_corners 6_2_grt SS FF
write_stage_summary 6_grt SS FF
save_stage 6_1_grt
