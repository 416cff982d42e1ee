source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/array.tcl
source flow/falcon_sbc/clock.tcl
source flow/falcon_sbc/clock_siblings.tcl
source flow/falcon_sbc/mend.tcl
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
# one made after it would replace the extracted wires. Wire load reads a new net's wire
# as free, so the repair here may not use the two smallest buffers: on the eighth pass a
# BUFx2 placed as a repeater read 26 ps of slew at SS during the repair and 193.4 ps routed.
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
extract_kit_parasitics {SS FF} $build/6_3_eco.spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners 6_3_before SS FF

# EDITS
# The nets whose pins change, and the nets of every cell that is new, resized or moved,
# are counted for the record (FLW 141). The route is then made again for every net (see
# GLOBAL ROUTE below).
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Drivers of the pins over the kit cells' 320 ps limit, sized on the extraction (mend.tcl)
mend_slew $build/reports/6_3_slew_mend.rpt 320.0 $dont_use 3
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# CLOCK BALANCE
# The tree was balanced on placement wires, and the route moves its entries by up to
# about 170 ps. The entries are balanced again on the extracted wires, by padding alone,
# up to the latest entry.
proc clock_edit_begin {} {}
proc clock_edit_end {} {
  global max_displacement
  detailed_placement -max_displacement $max_displacement
}
# CLOCK PIN SLEW
# Before the balance, so that the balance sees the new buffers. 75 ps at the slow
# corner stands for the 60 ps at the typical corner that sign-off allows: the cloned
# gate's pins read 579 ps at SS and 379 at TT on the sixth pass. Slow pins get a copy of
# their leaf buffer beside them (clock_siblings.tcl), which keeps their depth in the tree;
# a buffer below the leaf net put its registers about 20 ps later than their neighbours
# (eighth pass).
set clock_slew_threshold 75.0                 ;# ps at SS
repair_clock_slew_siblings $clock_slew_threshold 16 $clock_buffer ICGx3
detailed_placement -max_displacement $max_displacement

# A padding buffer (BUFx2) gives about 20 ps at the slow corner; a pass takes no less
# than 15 ps a buffer, whatever the last pass appeared to show.
set ::clock_unit_floor 15.0
set port_skew_limit [expr {0.05 * $clock_period}]   ;# ps, sign-off's limit for the port registers
set insertion [dict create SS [lindex [tile_insertion $tile_lib(slow)] 0] FF [lindex [tile_insertion $tile_lib(fast)] 0]]
set latencies [lmap {entry kind sinks} [clock_entries] {
  expr {$kind eq "row" ? [continue] : [entry_latency $kind $sinks $insertion]}
}]
balance_clocks $build/reports/6_3_balance.rpt $insertion \
  [expr {[tcl::mathfunc::max {*}$latencies] + $clock_balance_margin}] 0
utl::info FLW 175 [format "port register skew after the balance: %.1f ps at most from the mean" \
  [port_skew_report $build/reports/6_3_port_skew_balanced.rpt {SS FF} $port_skew_limit]]
# The new route moves clock arrivals by some picoseconds, so the trim aims under the limit.
trim_port_skew {SS FF} [expr {$port_skew_limit - 8.0}] 6
report_corners 6_3_balanced SS FF

# REPAIR
set eco_mend_passes 6
set eco_setup_margin 25.0                     ;# ps at SS
set hold_mend_cell HB4xp67_ASAP7_75t_R
set hold_mend_setup_reserve 100.0             ;# ps at SS
repair_all_nets -max_wire_length $max_wire_length
# The route is made again after the edits, which moves single paths by some tens of
# picoseconds either way; setup is repaired to a margin for that.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 70 \
  -skip_gate_cloning -skip_buffer_removal
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_passes $eco_hold_passes} message]} {
  utl::warn FLW 140 "hold repair stopped: $message"
}
# HOLD MEND
# Hold repair leaves some endpoints short with RSZ-0064 (the sixth pass: -107.0 ps at
# u_stack/g_rf[0].u_rf.raddr_in[6], an input of the pop port whose register hangs on
# the east port cluster). Each endpoint still short at FF gets a delay cell in front of
# it, pass by pass, unless its setup slack at SS is under the reserve. The kit's delay
# cells are barred from repair (dont_use *xp*) and are placed here by name only.
mend_hold $eco_mend_passes $hold_mend_cell $hold_mend_setup_reserve
# Figures on the extraction, with the nets that the repair made timed by wire load
report_corners 6_3_repaired SS FF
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
report_corners 6_3_slew SS FF

move_off_tiles
detailed_placement -max_displacement $max_displacement
utl::info FLW 175 [format "port register skew after the edits: %.1f ps at most from the mean" \
  [port_skew_report $build/reports/6_3_port_skew.rpt {SS FF} $port_skew_limit]]
utl::info FLW 176 "[tcl::mathop::+ 0 {*}[lmap {net pins} [slow_clock_pins $clock_slew_threshold] { llength $pins }]] clock pins over $clock_slew_threshold ps at SS after the edits"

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
utl::info FLW 141 "[dict size $touched] nets touched by the edits"

# GLOBAL ROUTE
# Every signal net loses its wires and is routed again from a full global route made as
# in the global-route stage (pin access first, the same layer adjustments, ten congestion
# iterations). The stage's earlier forms kept the route of untouched nets and routed the
# touched ones by an incremental global route: with the old wires in place the detailed
# router's first pass reported 1,280,897 violations at 30% of the die (full global route,
# new guides against old wires) and 743,184 at 50% (incremental); with every wire cleared
# but the incremental guides kept, 73,593 after its first pass against 28,273 in the route
# stage, and 51,520 at 70% of its second. The incremental global route printed no
# congestion iteration, and the guides of the touched nets were made without the usage of
# the other nets.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 142 "$cleared nets lose their wires"
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/6_3_congestion.rpt
global_connect
# The edited database with its guides, from which a detailed route can be tried again
write_db $build/6_3_edits.odb

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_3_eco_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set handle [open $build/reports/6_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 143 "ECO route: $violations violations left"

save_stage 6_3_eco
