source flow/common/kit.tcl
source $::env(DESIGN_SETUP)
set build $::env(DESIGN_BUILD)
file mkdir $build/reports
set_thread_count $::env(NUM_CORES)

# kit Liberty noise
suppress_message STA 1212

proc read_kit_lefs {} {
  global flavours
  foreach lef [kit_lefs $flavours] {
    read_lef $lef
  }
}

proc read_kit_liberty {corner} {
  global flavours
  foreach library [kit_liberty $corner $flavours] {
    read_liberty $library
  }
}

# Every warning while the constraints are read is an error, so that a name
# that matches nothing stops the flow.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$file gave $warnings warnings"
  }
}

proc setup_parasitics {} {
  global kit_dir min_layer max_layer clock_layers
  source $kit_dir/setRC.tcl
  set clock [expr {[info exists clock_layers] ? $clock_layers : "$min_layer-$max_layer"}]
  set_routing_layers -signal $min_layer-$max_layer -clock $clock
}

# Database of an earlier stage, with its libraries and the functional constraints
proc open_stage {stage} {
  global build dont_use sdc_func
  read_db $build/$stage.odb
  read_kit_liberty SS
  read_constraints $sdc_func
  setup_parasitics
  set_dont_use $dont_use
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

proc report_stage {stage} {
  global build
  utl::redirectFileBegin $build/reports/$stage.rpt
  report_tns
  report_wns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
  utl::info FLW 6 [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [worst_slack -max] [total_negative_slack -max]]
}

# Cells without taps, end caps or fill: count, flops, clock gates, area in um2
# and count per flavour
proc cell_summary {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set summary [dict create cells 0 flops 0 gates 0 area 0.0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      continue
    }
    dict incr summary cells
    if {[string match ICG* [$master getName]]} {
      dict incr summary gates
    } elseif {[$master isSequential]} {
      dict incr summary flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    dict set summary area [expr {[dict get $summary area] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr summary $flavour
    }
  }
  return $summary
}

proc write_summary {file summary} {
  set handle [open $file w]
  dict for {key value} $summary {
    puts $handle [format "%-8s %s" $key $value]
  }
  close $handle
}

# A buffer between a port and its cells, for ports that buffer_ports skips
proc buffer_port {name cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 3 "port $name has no net to buffer"
  }
  # Names are given because insert_buffer crashes when it has to make them up.
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
    -buffer_name ${name}_port_buffer -net_name ${name}_port
}

# The one port whose name matches the pattern
proc port_named {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 4 "[llength $found] ports match $pattern"
  }
  return [lindex $found 0]
}
