# A global route of a saved top stage with given layer adjustments, to judge a placement
# before the flow's own global route. Its congestion report goes to scripts/congestion_regions.py.
source flow/common/flow.tcl
source flow/falcon_sbc/views.tcl
read_db $::env(TRIAL_DB)

# ROUTE
foreach layer {M2 M3 M4 M5 M6 M7} adjustment $::env(TRIAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(TRIAL_REPORT)
