# SCAN FLOPS
# Every DFFHQN flop becomes the SDFH of its drive and flavour, keeping its name.
# The flops with an asynchronous clear (DFFASRHQN) have no scan twin and stay.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 10 "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}

# SCAN CHAIN
# The flops are ordered in vertical strips from west to east, up one strip and
# down the next, so the chain starts by the scan input and ends by the scan output.
# SDFH has only QN, so every link inverts the data.
proc scan_stitch {input_port output_port strip_width} {
  set block [ord::get_db_block]
  set width [expr {round($strip_width * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set strip [expr {$x / $width}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $height $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  if {[llength $flops] == 0} {
    utl::error FLW 11 "no scan flops to stitch"
  }

  set input [$block findBTerm $input_port]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${input_port}_chain]
    $input connect $net
  }
  set count 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $net
    }
    incr count
  }

  # The RTL ties the scan output low, and that tie cell goes.
  set output [$block findBTerm $output_port]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net
  return $count
}
