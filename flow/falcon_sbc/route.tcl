source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
read_db $build/6_2_hold.odb

# DETAILED ROUTE
# The router takes its layers from set_routing_layers; its own layer options are gone.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
# The pass count is bounded, so that a route that stops converging still ends with a
# database and a report of what it left, which the sign-off run then counts.
detailed_route -output_drc $build/reports/6_route_drc.rpt \
  -output_maze $build/reports/6_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1

# The router's own count of what it left, from its report
set handle [open $build/reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 110 "detailed route: $violations violations left"

save_stage 6_route
