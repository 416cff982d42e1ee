source flow/common/flow.tcl
source flow/common/checks.tcl

open_stage 3_gpl
estimate_parasitics -placement

# REPAIR
# repair_design leaves nets under case analysis alone, and the scan enable
# reaches every flop, so its case is lifted for this step.
foreach {port value} $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach {port value} $case_ports {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# LEGALIZE
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# REPAIR AFTER LEGALIZATION
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_constraints
check_macros
check_supplies

report_stage 4_place
save_stage 4_place
