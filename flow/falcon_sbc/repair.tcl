source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
open_top_stage 4_1_global

# The array has no rows, so a repeater that repair drops over a tile cannot be legalized
# nearby. Such cells are moved out to the nearest edge of the array first, where the west,
# east, north or south strip takes them.
proc move_out_of_array {} {
  set block [ord::get_db_block]
  set boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sbc_tile" ? [$inst getBBox] : [continue]}
  }]
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set margin [ord::microns_to_dbu 2.5]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    set exits [list \
      [list [expr {$x - $left}] [expr {$left - $margin}] $y] \
      [list [expr {$right - $x}] [expr {$right + $margin}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] \
      [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  puts "REPAIR moved $moved cells out of the tile array"
}

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis, so those get a buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {port value} $case_ports {
  buffer_port $port $port_buffer
}

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, and the scan enable reaches every
# flop, so the cases are lifted for this step.
estimate_parasitics -placement
foreach {port value} $case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach {port value} $case_ports {
  set_case_analysis $value [get_ports $port]
}
move_out_of_array
detailed_placement
estimate_parasitics -placement
report_stage 4_2_design

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_utilization 70
move_out_of_array
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_stage 4_3_timing
save_stage 4_place
