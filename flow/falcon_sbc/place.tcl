source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
open_top_stage 3_power

# FLOORPLAN CHECKS
check_macros
check_supplies 0

# GLOBAL PLACEMENT
# A first pass without the pins pulls each unit towards its macros and tiles, and the
# pins are then placed against it. Timing-driven placement is left off: with the unit
# regions it diverged (HPWL 4.8e6 um, worst slack -24.7 ns), and repair follows anyway.
global_placement -skip_io -density $place_density -pad_left $place_padding -pad_right $place_padding
source flow/falcon_sbc/pins.tcl
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
source flow/falcon_sbc/chains.tcl

# The unit regions serve global placement only. The detailed placer treats them as fences
# that port buffers and repair buffers may not enter, so they go now that every unit lies
# in its strip.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CELLS OVER THE REGISTER FILES
# The placer leaves about 3,500 cells of the sort and the stack on the register files and
# their keep-out, and the detailed placer moved them into the nearest rows, west of the
# keep-out, at up to 88% of those rows, where the fifth pass's route failed. They are
# stepped back over the 14 um west of the keep-out first, which the strip holds at about
# 40% of its rows.
set spread_depth 14
set regfile_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getBBox] : [continue]}
}]
set keepout_x [expr {[tcl::mathfunc::min {*}[lmap box $regfile_boxes { $box xMin }]] - [ord::microns_to_dbu $regfile_keepout]}]
set stack_y0 [expr {[tcl::mathfunc::min {*}[lmap box $regfile_boxes { $box yMin }]] - [ord::microns_to_dbu $macro_halo]}]
set stack_y1 [expr {[tcl::mathfunc::max {*}[lmap box $regfile_boxes { $box yMax }]] + [ord::microns_to_dbu $macro_halo]}]
set stepped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMax] <= $stack_y0 || [$box yMin] >= $stack_y1} continue
  set step [ord::microns_to_dbu [expr {1 + $stepped % $spread_depth}]]
  $inst setLocation [expr {$keepout_x - [$box getDX] - $step}] [$box yMin]
  incr stepped
}
utl::info FLW 150 "$stepped cells stepped back from the register files"

# CHECKS
# Cells are not legal yet, so the grid is checked for its own connections only.
global_connect
check_constraints
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage 4_1_global
save_stage 4_1_global
