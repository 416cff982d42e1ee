source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
source flow/falcon_sbc/mend.tcl
source flow/falcon_sbc/rails.tcl
source flow/falcon_sbc/clock_siblings.tcl
source flow/falcon_sbc/port_skew.tcl
source flow/falcon_sbc/touchup_round.tcl

# TOUCH-UP OF THE ECO ROUTE
# The ECO stage repairs on the extracted wires of the route stage and then routes every
# net again. Its new repeaters are timed by wire load during the repair (EST-0027), and
# the new route moves single paths: on the seventh pass the ECO stage's repair read
# setup +1.1 ps and hold +0.1 ps, and its route -150.0 ps and -32.6 ps (a BUFx2 that
# repair placed as a repeater drives 43 fF of a broadcast into u_tile_11). This stage
# repairs once more on the extracted wires of that route, and routes again only the
# nets that its edits touch, with the rest of the route and its guides kept, as is the
# usual form of an ECO on a routed block. It runs in two rounds (touchup_round.tcl),
# the second on the first one's route.
# On the eighth pass its route ended clean after a restart that cleared the nets around
# one pin without access point, and the final stage reads it.
# The extraction runs in a session of its own (touchup_rc.tcl), since this session keeps
# the wires for the detailed router; the shift-mode hold of the scan inputs is mended in
# another (touchup_shift.tcl), which reads the shift constraints and counts the delay
# cells that each scan input's first load needs; this session puts them in.
exec openroad -no_init -exit -threads $::env(NUM_CORES) flow/falcon_sbc/touchup_rc.tcl \
  >& $build/logs/${touchup_stage}_touchup_rc.log
exec openroad -no_init -exit -threads $::env(NUM_CORES) flow/falcon_sbc/touchup_shift.tcl \
  >& $build/logs/${touchup_stage}_touchup_shift.log
read_db $build/${touchup_input}.odb
source flow/falcon_sbc/names.tcl
flatten_path_names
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
# The extraction alone, with no placement estimates under it. With placement estimates
# read first (commit 6157486), the first repair command estimated every net again from
# its placement, the extracted ones too (build top11, a leaf clock net's wire went from
# its extracted 31.3 fF to 12.1 fF once repair_design had run), so round 1 on build top10
# repaired on estimates, and its route missed by -211.3 ps on a net whose extracted
# capacitance (56.7 fF) its estimate put at 18.7 fF. Nets that the edits make are timed
# by wire load (EST-0027), which reads their wires as free: on the eighth pass a BUFx2
# that the repair placed as a repeater read 26 ps of slew at SS and 193.4 ps routed.
# So the repair here may not use the two smallest buffers: a new repeater is a BUFx4
# at least.
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
foreach corner {SS FF} {
  read_spef -corner $corner $build/${touchup_stage}_touchup.spef
}
check_annotation $build/${touchup_stage}_touchup.spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners ${touchup_stage}_before SS FF
set port_skew_limit [expr {0.05 * $clock_period}]
utl::info FLW 175 [format "port register skew before the touch-up: %.1f ps at most from the mean" \
  [port_skew_report $build/reports/${touchup_stage}_port_skew_before.rpt {SS FF} $port_skew_limit]]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Drivers of the pins over the kit cells' 320 ps limit, sized on the extraction (mend.tcl)
mend_slew $build/reports/${touchup_stage}_slew_mend.rpt 320.0 $dont_use 3

# SHIFT-MODE HOLD
# The delay cells that the shift session counted, in front of each scan input's first
# load; the functional constraints hold the scan inputs at 0, so no functional path
# changes.
set handle [open $build/${touchup_stage}_shift_mends.txt]
set shift_cells 0
foreach {pin count shift_hold_cell} [read $handle] {
  for {set i 0} {$i < $count} {incr i} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set name shift_hold_${touchup_prefix}$shift_cells
    insert_buffer -buffer_cell $shift_hold_cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr shift_cells
  }
}
close $handle
utl::info FLW 185 "$shift_cells delay cells put in for shift-mode hold"
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# CLOCK PINS AND PORT REGISTERS
# On the extracted wires of the input's route, the clock pins over 75 ps at SS get a
# copy of their leaf buffer beside them (clock_siblings.tcl), since the ECO stage's route
# left 61 clock pins over the slew limit at TT (seventh pass) and the ECO stage's leaf
# buffers add a level to the tree. The new cells are legalized with the rest below.
proc clock_edit_begin {} {}
proc clock_edit_end {} {}
# Sibling buffers in round 1 only: the repair times a changed clock net by wire load, and
# only the next round's extraction shows what its route made of it. (On build top11
# round 2 added four sibling buffers, two of them on leaf nets of the dist unit's offset
# branch; its repair read hold +0.2 ps at FF and its route -38.9 ps, 90 of the 96
# endpoints on registers of that branch, though on other leaf nets than the two. What
# moved their clock has not been found.)
set clock_slew_threshold 75.0                 ;# ps at SS
if {$touchup_round == 1} {
  repair_clock_slew_siblings $clock_slew_threshold 16 $clock_buffer ICGx3
}

# CLOCK BALANCE
# The ECO stage balances the entries on the route stage's extraction and then routes
# every net again, which moves them: on build top11 the tile entries read 784.6 to
# 836.8 ps on the ECO route's extraction against the ECO's target of 794.6 ps, and the
# tiles' clock pins spread 61 ps in the final clock report. Each round balances every
# entry once more on its input's extraction, padding and removing, to the mean of the
# tile entries. On the tenth pass this brought port register skew from 55.4 to 34.0 ps
# in signoff. Round 2 does it again because a balance reads new sibling buffers by wire
# load: on the fourteenth pass the ECO stage's balance aimed the stack's gate at 813.4 ps
# after its clock slew repair had put siblings on two upper nets of that gate's tree,
# and the ECO route's extraction read the gate at 912.4 ps. Round 2 changes padding only.
set ::clock_unit_floor 15.0
set insertion [dict create SS [lindex [tile_insertion $tile_lib(slow)] 0] FF [lindex [tile_insertion $tile_lib(fast)] 0]]
set tile_latencies [lmap {entry kind sinks} [clock_entries] {
  expr {$kind eq "tile" ? [entry_latency $kind $sinks $insertion] : [continue]}
}]
set balance_target [mean $tile_latencies]
# Counted once from the extraction, not measured again after each edit (clock.tcl,
# balance_counted): on the tenth pass the measured form left u_tile_8 about 76 ps late.
# The timing after it reads the new padding without the wires that it now drives, so
# no port register skew is measured here; the trim counts it (port_skew.tcl).
set port_start [port_trim_start {SS FF}]
balance_counted $build/reports/${touchup_stage}_balance.rpt $insertion $balance_target
trim_port_skew_counted $build/reports/${touchup_stage}_port_trim.rpt $port_start $insertion \
  [expr {$port_skew_limit - 8.0}] 8 3
# Round 2 only, since round 1 counts from arrivals that read its new siblings by wire load
if {$touchup_round == 2} {
  trim_port_leaves_counted $build/reports/${touchup_stage}_leaf_trim.rpt $port_start $insertion \
    [expr {$port_skew_limit - 8.0}] 3
}

# REPAIR
# The same repair as the ECO stage's, to a smaller setup margin, since most wires stay.
set touchup_setup_margin 20.0                 ;# ps at SS: placement estimates read low
repair_all_nets -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $touchup_setup_margin -repair_tns 100 -max_utilization 70 \
  -skip_gate_cloning -skip_buffer_removal
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_passes $eco_hold_passes} message]} {
  utl::warn FLW 140 "hold repair stopped: $message"
}
mend_hold 6 HB4xp67_ASAP7_75t_R 100.0
# Figures on the extraction, with the nets that the repair made timed by wire load
report_corners ${touchup_stage}_repaired SS FF
# SLEW OF THE NEW NETS
# The repair above timed the nets that it made by wire load, which reads their wires as
# free: on build top11 most of signoff's slew misses were such nets (a BUFx4 that the
# touch-up's repair put in drives an 85 um wire with 523 ps of slew at SS), and the nets
# of the scan inputs, which the functional constraints hold at 0 and so hide from the
# repair (a shift-hold delay cell's input at 761 ps), though signoff checks slew in shift
# mode too. Here every net is estimated from its placement, the scan inputs are let
# free, and repair_design runs once more for slew and capacitance alone; setup and hold
# were repaired on the extraction above.
set scan_inputs [get_ports {scan_in[*] scan_mem_in scan_ring_in}]
unset_case_analysis $scan_inputs
estimate_parasitics -placement
repair_all_nets -max_wire_length $max_wire_length
set_case_analysis 0 $scan_inputs
# On placement estimates of every net from here on, so this report and the port skew
# and clock pin counts below read estimates, not the extraction.
report_corners ${touchup_stage}_slew SS FF

# PLACEMENT
# Cells that the edits left as they were are locked while the new and resized ones are
# legalized, so that the fewest nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 1] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_tiles
if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
  utl::warn FLW 179 "legalization with the unchanged cells locked failed ($message); legalizing all"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set locked {}
  detailed_placement -max_displacement $max_displacement
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# Cells on a rail stretch farther than rail_via_limit from the grid's vias (rails.tcl)
# are then moved off it, all others locked: that stretch of both rows beside the rail is
# blocked while they are legalized again. The limit is three times the distance from a
# cell to the nearest via that the M5 straps' 5.4 um pitch gives at most (2.7 um).
set rail_via_limit 8.0                        ;# um
set far_rail [far_rail_cells $rail_via_limit]
if {[llength $far_rail]} {
  set rail_blockages [block_far_rails $far_rail]
  set far_cells [dict create]
  foreach item $far_rail {
    dict set far_cells [[lindex $item 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $far_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach blockage $rail_blockages {
    odb::dbBlockage_destroy $blockage
  }
  utl::info FLW 194 "[dict size $far_cells] cells on [llength $rail_blockages] rail stretches farther than $rail_via_limit um from a supply via moved off them"
}
set far_left [llength [far_rail_cells $rail_via_limit]]
if {$far_left > 0} {
  utl::warn FLW 195 "$far_left cells still lie on rail stretches farther than $rail_via_limit um from a supply via"
}
utl::info FLW 175 [format "port register skew after the touch-up: %.1f ps at most from the mean" \
  [port_skew_report $build/reports/${touchup_stage}_port_skew.rpt {SS FF} $port_skew_limit]]

# NETS TO ROUTE AGAIN
# Nets whose pins changed, nets of new, resized or moved cells, and the nets that the
# ECO stage's route left a violation on.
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
set handle [open $touchup_input_drc]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
close $handle
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 141 "[dict size $touched] nets touched by the touch-up"

# GUIDES
# The untouched nets keep the guides that their wires were routed in: they are saved, a
# full global route is made (as in the global-route stage, without a new pin access) for
# the guides of the touched nets, and the saved guides are put back. Trials on the
# seventh pass, first pass of the detailed route at 10% of the die:
#   incremental global route, extraction in this session              883,511 violations
#   full global route, guides put back, extraction in this session    873,038 (873,371
#                                                                      without pin access)
#   the same, extraction in a session of its own                        8,332
# (a detailed route that kept every wire and guide and rerouted one net, with no
# extraction in its session: 18). Whether the guides need putting back once the
# extraction is apart has not been tried.
set saved [dict create]
set count 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set list {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved [$net getName] $list
  incr count [llength $list]
}
utl::info FLW 144 "$count guides of [dict size $saved] untouched nets saved"
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/${touchup_stage}_congestion.rpt
dict for {name list} $saved {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $list {
    lassign $item layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
utl::info FLW 145 "guides of [dict size $saved] untouched nets put back"
global_connect

# The detailed route runs in sessions of its own (touchup_route.tcl), started again
# when the router stops on a pin without an access point.
save_stage ${touchup_stage}_edits
