source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/clock.tcl

# One corner a session, because a session with several gives every view the slowest
# clock-to-output. The corner is named, so that the clock report finds it. The shift
# session writes that mode's constraints alone.
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set tile_view [dict get [list SS $::env(TILE_LIB_SLOW) TT $::env(TILE_LIB_TYPICAL) FF $::env(TILE_LIB_FAST)] $corner]
file mkdir $handoff
read_db $build/final.odb
read_corner_liberty [list $corner]
foreach macro $macros {
  read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
}
read_liberty -corner $corner $tile_view
setup_parasitics
set ::clock_tree_built 1

# The shift session needs the wires only to place the port budgets, so its extraction
# stays out of the package.
if {$mode eq "shift"} {
  extract_kit_parasitics $corner $build/handoff_shift.spef
  file delete $build/handoff_shift.spef
  read_constraints $sdc_shift
  write_sdc -no_timestamp $handoff/${design}.shift.sdc
  exit
}
extract_kit_parasitics $corner $handoff/${design}_$corner.spef

# TIMING VIEW
read_constraints $sdc_abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# CORNER REPORT
read_constraints $sdc_func
clock_report $build/reports/handoff_clock_$corner.rpt [list $corner $tile_view]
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

if {$corner ne "SS"} {
  exit
}

# ABSTRACT, NETLIST AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
file copy -force $build/final.v $handoff/$design.v
file mtime $handoff/$design.v [clock seconds]
write_sdc -no_timestamp $handoff/${design}.func.sdc

# MANIFEST
# Every file that the netlist needs besides its own, with the views of each cell that it
# instantiates. Kit files are named from the kit's root, so that the integrator reads them
# from an installation of its own. The macros have a typical view only, used at every corner.
set manifest [open $handoff/$design.manifest w]
puts $manifest "# cell view corner_or_mode location file"
foreach view {netlist lef gds} file [list $design.v $design.lef $design.gds] {
  puts $manifest "$design $view - package $file"
}
foreach view_corner {SS TT FF} {
  puts $manifest "$design liberty $view_corner package ${design}_$view_corner.lib"
  puts $manifest "$design spef $view_corner package ${design}_$view_corner.spef"
}
foreach view_mode {func shift} {
  puts $manifest "$design sdc $view_mode package $design.$view_mode.sdc"
}
puts $manifest "$design scan - package $design.scan"
puts $manifest "sbc_tile scan - package sbc_tile/sbc_tile.scan"
puts $manifest "sbc_tile netlist - package sbc_tile/sbc_tile.v"
puts $manifest "sbc_tile lef - package sbc_tile/sbc_tile.lef"
puts $manifest "sbc_tile gds - package $design.gds"
foreach view_corner {SS TT FF} {
  puts $manifest "sbc_tile liberty $view_corner package sbc_tile/sbc_tile_$view_corner.lib"
  puts $manifest "sbc_tile spef $view_corner package sbc_tile/sbc_tile_$view_corner.spef"
}
foreach macro $macros {
  puts $manifest "$macro lef - kit lef/$macro.lef"
  puts $manifest "$macro liberty any kit lib/NLDM/$macro.lib"
}
set kit_root [string length $kit_dir/]
foreach lef [kit_lefs $flavours] {
  puts $manifest "asap7sc7p5t lef - kit [string range $lef $kit_root end]"
}
foreach view_corner {SS TT FF} {
  foreach library [kit_liberty $view_corner $flavours] {
    puts $manifest "asap7sc7p5t liberty $view_corner kit [string range $library $kit_root end]"
  }
}
close $manifest
