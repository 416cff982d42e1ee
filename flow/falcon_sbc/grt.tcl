source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
open_top_built 5_cts placement

# GLOBAL ROUTE
# Signals route on M2 to M7 and clocks on M4 to M7. Over the tiles only M6 and M7 are
# free, and the nets that cross the array turn down to their repeaters in the channels.
# The plain router is used, since the
# resistance-aware one spent three minutes an iteration against overflow on this top.
# A share of M2 to M5 is held back for the detailed router's pin access and via spacing:
# a global route that used those layers to their last track left 142,000 violations
# after the first detailed-route pass, mostly shorts on M2 and M3. A quarter held back
# did not converge in 30 iterations (over an hour, the clock nets' spacing rule given up at
# the end); 0.15 ended without overflow in 10. M6 and M7 carry no pins and are the only
# layers over the tiles, so they keep every track.
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_1_grt SS FF

# REPAIR
# Repair waits for the extracted wires of the ECO stage. On global-route wires every
# repeater that repair_design placed set off an incremental global route of its net, and
# on the fourth pass the first of its iterations had not ended after 30 minutes.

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
# The dist unit's registers between the staging reads and the broadcasts into the tiles
foreach {group from to} [list \
  into_dist [get_cells u_job_in/*] [get_cells u_dist/tile_*] \
  broadcast [get_cells u_dist/tile_*] [get_pins u_tile_*/in_*]] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -corner SS] 0]
  utl::info FLW 203 [format "%s: worst setup %.1f ps at SS, %s to %s" $group \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
write_stage_summary 6_grt SS FF
save_stage 6_1_grt
