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

# CHECKS
# Cells are not legal yet, so the grid is checked for its own connections only.
global_connect
check_constraints
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage 4_1_global
save_stage 4_1_global
