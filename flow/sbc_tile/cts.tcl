source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/checks.tcl

read_db $build/4_place.odb
read_corner_liberty {SS FF}
setup_parasitics
set_dont_use $dont_use
read_constraints $sdc_func

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5,
# and M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# TREE
source flow/sbc_tile/clock.tcl

# SCAN ORDER
# The chain is stitched again leaf by leaf, because the placement order
# crossed between leaves on half its links and each of those needed hold
# buffers.
set length [scan_order_by_clock [port_named scan_out*] 12.0]
utl::info FLW 71 "scan chain of $length flops in clock leaf order"

# CONSTRAINTS WITH THE TREE
# Read again, so that the port budgets count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_corners 5_cts_tree SS FF

# REPAIR
foreach {port value} $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach {port value} $case_ports {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin $input_hold_margin

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPAIR AFTER LEGALIZATION
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin $input_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_constraints
check_supplies

report_corners 5_cts SS FF
write_stage_summary 5_cts SS FF
save_stage 5_cts
