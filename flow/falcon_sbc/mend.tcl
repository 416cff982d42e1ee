# HOLD MEND
# Procedures of the ECO stages (eco.tcl, touchup.tcl): endpoints read from a report of
# checks, and delay cells put in front of hold endpoints that repair left short.

proc report_endpoints {args} {
  utl::teeStringBegin
  report_checks {*}$args -format end
  set log [utl::teeStringEnd]
  set found {}
  foreach {line pin slack} [regexp -all -inline -line \
      {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)$} $log] {
    lappend found $pin $slack
  }
  return $found
}
proc mend_hold {passes cell setup_reserve} {
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [report_endpoints -path_delay min -corner FF -slack_max 0 -group_path_count 2000 \
      -endpoint_path_count 1]
    set count 0
    set kept 0
    foreach {pin slack} $ends {
      if {![llength [get_pins -quiet $pin]]} {
        utl::warn FLW 171 "hold mend: endpoint $pin is no pin"
        continue
      }
      set setup [report_endpoints -path_delay max -corner SS -to [get_pins $pin] -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $setup] && [lindex $setup 1] < $setup_reserve} {
        utl::info FLW 178 "hold mend: $pin left at $slack ps (FF), setup [lindex $setup 1] ps (SS) under the reserve"
        incr kept
        continue
      }
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      set name hold_mend_${pass}_$added
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr added
      incr count
    }
    utl::info FLW 170 "hold mend pass $pass: [expr {[llength $ends] / 2}] endpoints short at FF, $count delay cells added, $kept left for setup"
    if {$count == 0} break
  }
  return $added
}
