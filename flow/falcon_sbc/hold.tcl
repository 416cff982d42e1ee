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
# The tree was balanced on placement wires, and the global route moves the arrivals by
# tens of picoseconds. Hold is repaired here on the global-route wires, and each new
# buffer is routed incrementally. Hold repair stops with an error at its buffer limit;
# the stage then keeps what was repaired. GRT_HOLD_REPAIR=0 passes the global route on
# unchanged, and the ECO stage after the detailed route repairs hold instead: on the
# third pass's placement, with the tile clocks unbalanced on the global route, this
# repair had not ended after 35 minutes.
if {$grt_hold_repair} {
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70} message]} {
    utl::warn FLW 108 "hold repair stopped: $message"
  }
  repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_gate_cloning
  move_off_tiles
  detailed_placement -max_displacement $max_displacement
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
