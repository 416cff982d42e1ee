source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/checks.tcl

read_db $build/6_route.odb
read_corner_liberty {SS FF}
setup_parasitics
set_dont_use $dont_use

# FILL
# Plain fillers of every flavour, each taking the implant of its neighbours,
# because decaps after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
save_stage final
write_def $build/final.def

# FIGURES
extract_kit_parasitics {SS FF} $build/final.spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners 6_final SS FF
write_stage_summary 6_final SS FF
