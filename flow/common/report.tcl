source flow/common/flow.tcl

open_stage 4_place
estimate_parasitics -placement

# FIGURES
# Utilization counts cells, taps and macros over the core, as sign-off does.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}
set summary [cell_summary]
dict set summary utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
dict set summary slvt_pct [format %.1f [expr {100.0 * [dict get $summary SL] / [dict get $summary cells]}]]
dict set summary core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $scale}] [expr {double([$core dy]) / $scale}]]
dict set summary wns_ps [format %.1f [worst_slack -max]]
dict set summary tns_ps [format %.1f [total_negative_slack -max]]
dict set summary area [format %.1f [dict get $summary area]]
write_summary $build/reports/summary.txt $summary

# PATHS
utl::redirectFileBegin $build/reports/paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout cap} -digits 1
utl::redirectFileEnd

# PICTURE
write_def $build/4_place.def
