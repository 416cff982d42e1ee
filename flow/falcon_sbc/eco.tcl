source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
read_db $build/6_route.odb
source flow/falcon_sbc/names.tcl
flatten_path_names

# NET NAMES
# As in the final stage, so that the extraction here annotates every driver.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# EXTRACTED TIMING
read_top_corners
setup_parasitics
top_wire_estimates
set_dont_use $dont_use
# Nets that repair adds have no parasitics and are timed by wire load (EST-0027). An
# estimate of the placement made before the extraction stopped repair with EST-0104, and
# one made after it would replace the extracted wires.
extract_kit_parasitics {SS FF} $build/6_3_eco.spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners 6_3_before SS FF

# INCREMENTAL GLOBAL ROUTE
# The global router follows every edit from here, and at the end routes only the nets
# that the edits touched. A full global route after the edits (the stage's first form)
# gave every net new guides with congestion (GRT-0115), and the detailed router's first
# pass then reported 1,280,897 violations at 30% of the die on the sixth pass. Buffers
# are not removed inside it, since a removal stops the incremental route (GRT-0703).
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EDITS
# Every net whose pins change, and every net of a cell that is new, resized or moved,
# loses its wires, and only those nets are routed again. The rest of the route stays.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# CLOCK BALANCE
# The tree was balanced on placement wires, and the route moves its entries by up to
# about 170 ps. The entries are balanced again on the extracted wires, by padding alone,
# up to the latest entry: taking padding away inside an incremental global route stopped
# it (GRT-0703).
proc clock_edit_begin {} {}
proc clock_edit_end {} {
  global max_displacement
  detailed_placement -max_displacement $max_displacement
}
# A padding buffer (BUFx2) gives about 20 ps at the slow corner; a pass takes no less
# than 15 ps a buffer, whatever the last pass appeared to show.
set ::clock_unit_floor 15.0
set insertion [dict create SS [lindex [tile_insertion $tile_lib(slow)] 0] FF [lindex [tile_insertion $tile_lib(fast)] 0]]
set latencies [lmap {entry kind sinks} [clock_entries] {
  expr {$kind eq "row" ? [continue] : [entry_latency $kind $sinks $insertion]}
}]
balance_clocks $build/reports/6_3_balance.rpt $insertion \
  [expr {[tcl::mathfunc::max {*}$latencies] + $clock_balance_margin}] 0
report_corners 6_3_balanced SS FF

# REPAIR
set eco_mend_passes 6
set hold_mend_cell HB4xp67_ASAP7_75t_R
set hold_mend_setup_reserve 100.0             ;# ps at SS
repair_all_nets -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_gate_cloning -skip_buffer_removal
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_passes $eco_hold_passes} message]} {
  utl::warn FLW 140 "hold repair stopped: $message"
}
# HOLD MEND
# Hold repair leaves some endpoints short with RSZ-0064 (the sixth pass: -107.0 ps at
# u_stack/g_rf[0].u_rf.raddr_in[6], an input of the pop port whose register hangs on
# the east port cluster). Each endpoint still short at FF gets a delay cell in front of
# it, pass by pass, unless its setup slack at SS is under the reserve. The kit's delay
# cells are barred from repair (dont_use *xp*) and are placed here by name only.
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
mend_hold $eco_mend_passes $hold_mend_cell $hold_mend_setup_reserve

move_off_tiles
detailed_placement -max_displacement $max_displacement

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 141 "[dict size $touched] nets touched by the edits"

# GLOBAL ROUTE
# The touched nets, whose wires are gone, get guides; the other nets keep theirs.
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion.rpt
global_connect

# The detailed router's first pass rips up and routes every net from its guides, and with
# the untouched nets' wires left in place its first ECO pass on the sixth pass reported
# 345,617 violations at 10% of the die and 743,184 at 50% after 20 minutes (against
# 28,273 for the whole first pass of the route stage). Every signal net therefore loses
# its wires here, after the global route, and keeps its guides, and the detailed route
# starts as in the route stage.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 142 "$cleared more nets lose their wires and keep their guides"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_3_eco_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set handle [open $build/reports/6_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 143 "ECO route: $violations violations left"

save_stage 6_3_eco
