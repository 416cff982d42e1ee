source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/checks.tcl

open_built_stage 5_cts {SS FF} placement
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_1_global SS FF

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$setup_margin + $route_margin}] -repair_tns 100
repair_hold [expr {$hold_margin + $route_margin}] [expr {$input_hold_margin + $route_margin}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners 6_2_repair SS FF

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode goes in.
check_antennas -report_file $build/reports/6_antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
save_stage 6_route

