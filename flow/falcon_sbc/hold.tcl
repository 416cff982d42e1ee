source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
open_top_built 6_1_grt global_routing
clock_report $build/reports/6_2_clock_before.rpt [list SS $tile_lib(slow) FF $tile_lib(fast)]
report_corners 6_2_before SS FF

# HOLD AND SETUP REPAIR
# The tree was balanced on placement wires. On the global route the tile clock wires over
# the array are faster than estimated, so the tiles launch early and their outputs miss
# hold at the sort by up to 171 ps at FF. Hold is repaired here on the global-route wires,
# where the repair now ends in minutes, and each new buffer is routed incrementally. Hold
# repair stops with an error at its buffer limit; the stage then keeps what was repaired.
# GRT_HOLD_REPAIR=0 passes the global route on unchanged, for a run that cannot wait:
# on the spread placement the repair had not ended after 35 minutes.
if {$grt_hold_repair} {
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70} message]} {
    utl::warn FLW 108 "hold repair stopped: $message"
  }
  repair_timing -setup -repair_tns 100 -max_utilization 70
  move_out_of_array
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/6_2_congestion.rpt
}

# CHECKS
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
clock_report $build/reports/6_2_clock.rpt [list SS $tile_lib(slow) FF $tile_lib(fast)]
report_corners 6_2_hold SS FF
write_stage_summary 6_2_hold SS FF
save_stage 6_2_hold
