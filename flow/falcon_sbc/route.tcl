source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
read_db $build/6_1_grt.odb

# DETAILED ROUTE
# The router takes its layers from set_routing_layers; its own layer options are gone.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
detailed_route -output_drc $build/reports/6_route_drc.rpt \
  -output_maze $build/reports/6_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# The router's own count of what it left, from its report
set handle [open $build/reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 110 "detailed route: $violations violations left"

save_stage 6_route
