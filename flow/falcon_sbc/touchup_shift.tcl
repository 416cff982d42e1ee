# SHIFT-MODE HOLD OF THE SCAN INPUTS, in a session of its own before the touch-up
# No other stage reads the shift constraints, and on the seventh pass the scan inputs
# missed hold in shift: scan_mem_in into u_fill/fill_ready by -144.8 ps at SS (the
# port's input delay counts from a register on the fill unit's gated branch, 157 ps
# ahead of the port registers' branch that clocks fill_ready), scan_ring_in into the
# ring's settings synchronizer by -17.4 ps, scan_in[0] and scan_in[2] into their tiles
# by -34.0 and -23.5 ps at FF. The functional constraints hold every scan input at 0
# by case analysis, so delay cells between a scan input port and its first load change
# no functional path. This session puts the cells in to count them, and writes each
# load with its count and cell; the touch-up puts them in again in its own session, which
# legalizes and routes them.
source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/mend.tcl
source flow/falcon_sbc/touchup_round.tcl
read_db $build/${touchup_input}.odb
source flow/falcon_sbc/names.tcl
flatten_path_names
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
read_top_corners
setup_parasitics
top_wire_estimates
set_dont_use $dont_use
foreach corner {SS FF} {
  read_spef -corner $corner $build/${touchup_stage}_touchup.spef
}
check_annotation $build/${touchup_stage}_touchup.spef
set ::clock_tree_built 1

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, and the shift
# constraints hold scan_en at 1, so the registers behind the clock gates (the tiles
# among them) would be untimed here, and the constraints' mean-arrival reference pins
# drawn from the other registers (the shift hold of scan_mem_in then read -105.3 ps at
# SS where signoff reads -144.8). This session holds each clock gate's SE at 0, which
# lets the clock through as signoff's timing does; the shift constraints then warn once
# for each of those pins that the value propagated from scan_en differs, and the
# constraint's 0 stands. Any other warning, or another count of them, stops the session.
set gate_pins {}
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend gate_pins $pin
    }
  }
}
if {[llength $gate_pins] == 0} {
  utl::error FLW 190 "shift hold: no clock gate found"
}
set_case_analysis 0 $gate_pins
utl::teeStringBegin
set failed [catch {read_sdc $sdc_shift} message]
set log [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 190 "$sdc_shift: $message"
}
set expected [regexp -all -line {^\[WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $log]
set warnings [regexp -all -line {^\[WARNING} $log]
if {$warnings != $expected || $expected != [llength $gate_pins]} {
  utl::error FLW 190 "$sdc_shift: $warnings warnings, $expected of them for the [llength $gate_pins] clock gates held at 0"
}
utl::info FLW 191 "shift constraints read with the SE pins of [llength $gate_pins] clock gates held at 0"

set scan_ports [get_ports {scan_in[*] scan_mem_in scan_ring_in}]
set shift_hold_cell HB4xp67_ASAP7_75t_R
if {[llength $scan_ports] != 18} {
  utl::error FLW 180 "shift hold: [llength $scan_ports] scan input ports found, 18 expected"
}
proc scan_hold_report {stage} {
  global scan_ports
  foreach corner {SS FF} {
    set worst [worst_slack -min -corner $corner]
    set ends [report_endpoints -path_delay min -corner $corner -from $scan_ports -group_path_count 100 \
      -endpoint_path_count 1]
    set scan_worst ""
    foreach {pin slack} $ends {
      if {$scan_worst eq "" || $slack < $scan_worst} { set scan_worst $slack }
    }
    utl::info FLW 181 [format "%s: shift hold %s WNS %.1f ps, from the scan inputs %s ps" \
      $stage $corner $worst $scan_worst]
  }
}
scan_hold_report shift_before

# Every scan input meets a cell of the kit before its first register or tile: signoff's
# port_buffers check counted 11 scan inputs that entered a tile directly on the eighth
# pass. Such a load gets one delay cell before the passes below.
set added [dict create]
foreach port $scan_ports {
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction==input"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match BUF* $ref] || [string match HB* $ref]} continue
    set name [get_full_name $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $shift_hold_cell -net $net -load_pins $name -buffer_name shift_port_[dict size $added] \
      -net_name shift_port_[dict size $added]_net
    dict incr added $name
  }
}
utl::info FLW 192 "[dict size $added] scan inputs met their first register or tile directly and get a delay cell"

# One delay cell a pass in front of each first load of a scan input that is short at
# either corner, to the functional hold margin; shift setup has microseconds to spare.
for {set pass 1} {$pass <= 10} {incr pass} {
  set short [dict create]
  foreach corner {SS FF} {
    foreach {pin slack} [report_endpoints -path_delay min -corner $corner -from $scan_ports \
        -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
      dict set short $pin $slack
    }
  }
  if {[dict size $short] == 0} break
  dict for {pin slack} $short {
    if {![llength [get_pins -quiet $pin]]} {
      utl::error FLW 182 "shift hold: endpoint $pin is no pin"
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set name shift_hold_${pass}_[dict size $added]
    insert_buffer -buffer_cell $shift_hold_cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
    dict incr added $pin
  }
  utl::info FLW 183 "shift hold pass $pass: [dict size $short] scan input loads under $hold_margin ps"
}
scan_hold_report shift_mended
foreach corner {SS FF} {
  set left [report_endpoints -path_delay min -corner $corner -from $scan_ports -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1]
  if {[llength $left]} {
    utl::error FLW 184 "shift hold: scan input loads still short at $corner after ten passes: $left"
  }
}
set handle [open $build/${touchup_stage}_shift_mends.txt w]
dict for {pin count} $added {
  puts $handle [list $pin $count $shift_hold_cell]
}
close $handle
utl::info FLW 186 "[llength [dict values $added]] scan input loads get [tcl::mathop::+ 0 {*}[dict values $added]] delay cells"
