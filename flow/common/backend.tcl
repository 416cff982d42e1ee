# CORNERS
# Slow and fast Liberty in one session, so that repair sees setup at the slow
# corner and hold at the fast one together.
proc read_corner_liberty {corners} {
  global flavours
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [kit_liberty $corner $flavours] {
      read_liberty -corner $corner $library
    }
  }
}

# Database of a stage after the clock tree, with the corners given. The
# parasitics (placement, global_routing or extracted) come before the
# constraints, because their port budgets pick the register nearest the mean
# clock arrival as they are read.
proc open_built_stage {stage corners parasitics} {
  global build dont_use sdc_func
  read_db $build/$stage.odb
  read_corner_liberty $corners
  setup_parasitics
  set_dont_use $dont_use
  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      extract_kit_parasitics $corners $build/$stage.spef
    }
  }
  set ::clock_tree_built 1
  read_constraints $sdc_func
}

# Parasitics of the routed wires from the kit's extraction rules, written to
# a SPEF and read back, because the extractor leaves the timer without them.
# With several corners the SPEF is read for each.
proc extract_kit_parasitics {corners spef} {
  global kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  check_annotation $spef
}

proc check_annotation {spef} {
  # A net named like an instance, or a database without wires, leaves
  # drivers unannotated with warnings only. A driver whose net has no load
  # (an unread macro or tile output) has no wire to annotate and is not counted.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    utl::error FLW 120 "no annotation report for $spef"
  }
  set loaded 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $log] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      incr loaded
    }
  }
  utl::info FLW 122 "$spef: $unannotated drivers unannotated, $loaded of them with loads"
  if {$loaded > 0 || $partial > 0} {
    utl::error FLW 121 "$spef leaves $loaded loaded drivers unannotated and $partial in part"
  }
}

# Setup slack at the slow corner and hold slack at the fast one, into the log
# and the stage's report
proc report_corners {stage slow fast} {
  global build
  set setup_wns [worst_slack -max -corner $slow]
  set setup_tns [total_negative_slack -max -corner $slow]
  set hold_wns [worst_slack -min -corner $fast]
  set hold_tns [total_negative_slack -min -corner $fast]
  utl::redirectFileBegin $build/reports/$stage.rpt
  puts [format "setup %s WNS %.1f TNS %.1f" $slow $setup_wns $setup_tns]
  puts [format "hold %s WNS %.1f TNS %.1f" $fast $hold_wns $hold_tns]
  foreach corner [list $slow $fast] {
    foreach clock [all_clocks] {
      if {![catch {mean_clock_arrival [get_name $clock] $corner} mean]} {
        puts [format "clock %s mean arrival %s %.1f" [get_name $clock] $corner $mean]
      }
    }
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
  }
  report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner $fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
  utl::info FLW 90 [format "%s: setup %s WNS %.1f TNS %.1f ps, hold %s WNS %.1f TNS %.1f ps" \
    $stage $slow $setup_wns $setup_tns $fast $hold_wns $hold_tns]
}

# Utilization as sign-off counts it: cells, taps and macros over the core
proc utilization_pct {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / [$core dx] / [$core dy]}]
}

# Figures of a stage after the tree, one per line in reports/STAGE.summary
proc write_stage_summary {stage slow fast} {
  global build
  set summary [cell_summary]
  dict set summary slvt_pct [format %.1f [expr {100.0 * [dict get $summary SL] / [dict get $summary cells]}]]
  dict set summary area [format %.1f [dict get $summary area]]
  dict set summary utilization_pct [format %.1f [utilization_pct]]
  dict set summary setup_wns_ps [format %.1f [worst_slack -max -corner $slow]]
  dict set summary setup_tns_ps [format %.1f [total_negative_slack -max -corner $slow]]
  dict set summary hold_wns_ps [format %.1f [worst_slack -min -corner $fast]]
  dict set summary hold_tns_ps [format %.1f [total_negative_slack -min -corner $fast]]
  foreach corner [list $slow $fast] {
    foreach clock [all_clocks] {
      if {![catch {mean_clock_arrival [get_name $clock] $corner} mean]} {
        dict set summary [get_name $clock]_mean_arrival_$corner [format %.1f $mean]
      }
    }
  }
  write_summary $build/reports/$stage.summary $summary
}

# SCAN ORDER BY CLOCK
# A chain that follows the clock tree shifts mostly between registers on one
# leaf buffer, where hold is met without padding. The flops are taken leaf by
# leaf, the leaves of one driver together and in vertical strips of the given
# width, and the chain keeps its scan input and output. SDFH has only QN, so
# every link inverts the data, as before.
proc scan_order_by_clock {output_port strip_width} {
  set block [ord::get_db_block]
  set width [expr {round($strip_width * [$block getDbUnitsPerMicron])}]

  # the chain's ends
  set flops {}
  set head {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    set driver [scan_driver [[$inst findITerm SI] getNet]]
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      lappend head $inst
    }
  }
  if {[llength $head] != 1} {
    utl::error FLW 110 "[llength $head] scan flops have no scan flop ahead of them"
  }
  set head_net [[[lindex $head 0] findITerm SI] getNet]
  set port [$block findBTerm $output_port]
  set port_buffer [scan_driver [$port getNet]]

  # groups by leaf net, ordered by driver and place
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keys {}
  dict for {net members} $groups {
    set upstream [[[scan_driver $net] findITerm A] getNet]
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
    }
    set strip [expr {$x / [llength $members] / $width}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keys [list [$upstream getName] $strip $height $net]
  }
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set keys [lsort -index 0 $keys]

  # new links
  set net $head_net
  set count 0
  foreach key $keys {
    set members {}
    foreach inst [dict get $groups [lindex $key 3]] {
      lassign [$inst getLocation] x y
      set strip [expr {$x / ($width / 4)}]
      lappend members [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    foreach member $members {
      set inst [lindex $member 2]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_out]
        $output connect $net
      }
      incr count
    }
  }
  # The old last flop may drive logic through the port buffer too. The
  # buffer then stays with that logic, and the port gets a buffer of its own.
  set shared 0
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    lassign [$port_buffer getLocation] x y
    set buffer [odb::dbInst_create $block [$port_buffer getMaster] ${output_port}_chain_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${output_port}_chain]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set port_buffer $buffer
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $net

  # nets left with a driver alone
  foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$inst findITerm QN] disconnect
      odb::dbNet_destroy $net
    }
  }
  return $count
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# HOLD REPAIR
# Inputs are repaired to a margin of their own first, and then every other
# path to the full margin with the inputs set aside for that pass alone.
proc repair_hold {margin input_margin} {
  repair_timing -hold -hold_margin $input_margin
  set_false_path -hold -from [all_inputs -no_clocks]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from [all_inputs -no_clocks]
}
