source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/clock.tcl

# One corner a session, because a session with several gives every view the slowest
# clock-to-output. The corner is named, so that the clock report finds it. The shift
# session writes that mode's constraints alone.
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
read_corner_liberty [list $corner]
read_top_liberty $corner $corner
setup_parasitics
extract_kit_parasitics $corner $handoff/${design}_$corner.spef
set ::clock_tree_built 1

if {$mode eq "shift"} {
  read_constraints $sdc_shift
  write_sdc -no_timestamp $handoff/${design}.shift.sdc
  exit
}

# TIMING VIEW
read_constraints $sdc_abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# CORNER REPORT
read_constraints $sdc_func
clock_report $build/reports/handoff_clock_$corner.rpt [list $corner $tile_lib([dict get {SS slow FF fast} $corner])]
utl::redirectFileBegin $build/reports/handoff_$corner.rpt
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::info FLW 120 [format "%s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  file copy -force $build/final.v $handoff/$design.v
  write_sdc -no_timestamp $handoff/${design}.func.sdc
}
