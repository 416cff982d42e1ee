source flow/common/flow.tcl
source flow/falcon_sbc/views.tcl
open_top_stage 4_place
estimate_parasitics -placement

# Wire and cell delay of the worst path through the given pins or cells, from the text
# report: an arrival at an input pin or port is wire, at an output pin is cell.
proc path_split {args} {
  set command [list report_checks -path_delay max -format full -fields {input_pin} -digits 1 {*}$args]
  sta::with_output_to_variable text $command
  set wire 0.0
  set cell 0.0
  set start ""
  set end ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  set slack [expr {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
  set arrival 1
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay pin kind]} {
      continue
    }
    if {$kind in {in out} || [get_property [get_pins $pin] direction] eq "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
  }
  return [list $slack $wire $cell $start $end]
}

proc path_row {handle label args} {
  lassign [path_split {*}$args] slack wire cell start end
  puts $handle [format "%-22s %8s %7.1f %7.1f  %s -> %s" $label $slack $wire $cell $start $end]
}

proc central_network {file} {
  set handle [open $file w]
  puts $handle [format "%-22s %8s %7s %7s  %s" path slack wire cell "start -> end"]
  for {set index 0} {$index < 16} {incr index} {
    path_row $handle "staging to tile $index" -to [get_pins u_tile_$index/in_*]
  }
  for {set index 0} {$index < 16} {incr index} {
    path_row $handle "tile $index to sort" -through [get_pins u_tile_$index/out_*]
  }
  path_row $handle "sort to stack" -from [get_cells u_sort/out_*]
  path_row $handle "inside sort" -from [get_cells u_sort/*] -to [get_cells u_sort/*]
  path_row $handle "stack to pop" -to [get_ports pop_*]
  path_row $handle "job to staging" -from [get_ports job_*]
  close $handle
}

# FIGURES
# Utilization counts cells, taps and macros over the core, as sign-off does. The strips'
# own utilization counts standard cells over the rows that are left for them.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
set used 0.0
set standard 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + $area}]
  }
  if {![$master isBlock]} {
    set standard [expr {$standard + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $scale / $scale}]
}
set summary [cell_summary]
dict set summary utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
dict set summary rows_pct [format %.1f [expr {100.0 * $standard / $row_area}]]
dict set summary slvt_pct [format %.1f [expr {100.0 * [dict get $summary SL] / [dict get $summary cells]}]]
dict set summary die_um [format %.3f [ord::dbu_to_microns [[$block getDieArea] dx]]]
dict set summary wns_ps [format %.1f [worst_slack -max]]
dict set summary tns_ps [format %.1f [total_negative_slack -max]]
dict set summary area [format %.1f [dict get $summary area]]

# PATHS AT PLACEMENT
utl::redirectFileBegin $build/reports/paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout cap} -digits 1
utl::redirectFileEnd
central_network $build/reports/central.rpt
write_def $build/4_place.def

# CONGESTION
# Global routing gives the congestion and, with its layers, a second estimate of the
# long wires across the array.
utl::redirectFileBegin $build/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_markers.rpt
utl::redirectFileEnd
estimate_parasitics -global_routing
dict set summary wns_grt_ps [format %.1f [worst_slack -max]]
dict set summary tns_grt_ps [format %.1f [total_negative_slack -max]]
central_network $build/reports/central_grt.rpt
utl::redirectFileBegin $build/reports/paths_grt.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout cap} -digits 1
utl::redirectFileEnd

write_summary $build/reports/summary.txt $summary
