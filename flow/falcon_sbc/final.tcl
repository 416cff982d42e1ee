source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/clock.tcl
read_db $build/6_5_touchup.odb
source flow/falcon_sbc/names.tcl
flatten_path_names

# NET NAMES
# A net named like an instance makes its SPEF nodes (net:node) read as pins of that
# instance, and the netlist declares one name twice, so such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 130 "$renamed nets renamed apart from instances"

# FILL
# Plain filler only: decap cells added after routing can break the spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# DATABASE, DEF AND NETLIST
# The netlist leaves out taps and filler, which have no function.
save_stage final
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v

# REPORT
# Extracted wires, both corners in one session. The hand-off views give each corner alone.
read_top_corners
setup_parasitics
# A route with opens leaves drivers unannotated, which the extraction refuses. The
# database, DEF and netlist are written by then, so the stage goes on and reports
# with what was read, and the warning says so.
if {[catch {extract_kit_parasitics {SS FF} $build/final.spef} message]} {
  utl::warn FLW 131 "final report on incomplete parasitics: $message"
}
set ::clock_tree_built 1
read_constraints $sdc_func
clock_report $build/reports/final_clock.rpt [list SS $tile_lib(slow) FF $tile_lib(fast)]
report_corners final SS FF
write_stage_summary final SS FF
