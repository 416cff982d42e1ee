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

# SLEW MEND
# The slew passes of the ECO stages repair on placement wires, which read the nets that
# signoff finds slow about three times low: on the thirteenth pass a scan enable pin of
# the sort read 116 ps on placement wires and 347 ps extracted, and a repeater input of
# the job unit 92 and 464 ps, behind an INVx4 driving 48 um. A buffer put on an
# extracted net leaves the rest of that net unannotated, so such nets read as repaired.
# Here, on the extraction and before any edit, the driver of every pin over its slew
# limit at the slow corner is sized up to the next larger cell of its kind and Vt,
# which keeps the net and its extraction. Clock nets, registers, gates, hold cells and
# the tiles and macros are left alone.
proc stronger_cell {master dont_use} {
  if {![regexp {^(.+?)x[0-9]+(p[0-9]+)?(f|DC)?_ASAP7_75t_(L|R|SL)$} $master -> kind - - vt]} {
    return ""
  }
  set area [[[ord::get_db] findMaster $master] getArea]
  set best ""
  set best_area 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp "^${kind}x\[0-9\]+(p\[0-9\]+)?(f|DC)?_ASAP7_75t_${vt}\$" $name]} continue
      if {[llength [lmap pattern $dont_use { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
      if {[$other getArea] <= $area} continue
      if {$best eq "" || [$other getArea] < $best_area} {
        set best $name
        set best_area [$other getArea]
      }
    }
  }
  return $best
}

# Pins over the limit (ps) on signal nets, by the name of their driver: {driver pin ...}
proc slow_signal_pins {limit} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew > $limit} {
        dict set drivers [[$driver getInst] getName] [format "%s %.1f" [pin_name $iterm] $slew]
        break
      }
    }
  }
  return $drivers
}

proc mend_slew {file limit dont_use passes} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sized [mend_slew_pass $handle $limit $dont_use]
    incr total $sized
    if {$sized == 0} break
  }
  close $handle
  return $total
}

proc mend_slew_pass {handle limit dont_use} {
  set block [ord::get_db_block]
  set drivers [slow_signal_pins $limit]
  set sized 0
  dict for {name pin} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [regexp {^(ICG|HB|DLY)} $master]} {
      puts $handle "$name $master left, $pin ps"
      continue
    }
    set stronger [stronger_cell $master $dont_use]
    if {$stronger eq ""} {
      puts $handle "$name $master has no larger cell, $pin ps"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts $handle "$name $master to $stronger, $pin ps"
    incr sized
  }
  utl::info FLW 211 "slew mend: [dict size $drivers] nets with a pin over $limit ps, $sized drivers sized up"
  return $sized
}
