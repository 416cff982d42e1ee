source flow/common/flow.tcl

# One corner a session, because a session with several gives every view the
# clock-to-output of the slowest.
set corner $::env(CORNER)
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $build}]
file mkdir $views
read_db $build/$::env(ABSTRACT_STAGE).odb
read_kit_liberty $corner
read_constraints $sdc_abstract
setup_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
