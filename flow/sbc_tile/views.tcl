source flow/common/flow.tcl
source flow/common/backend.tcl

# One corner a session, because a session with several gives every view the
# clock-to-output of the slowest.
set corner $::env(CORNER)
read_db $build/final.odb
read_kit_liberty $corner
extract_kit_parasitics $corner $build/${design}_$corner.spef

# TIMING MODEL
# The abstract constraints carry no port driver or uncertainty, so the arcs
# hold the tile's own delays and the real latency of its tree.
read_constraints $sdc_abstract
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# FIGURES FOR THE VIEW CHECK
# Latency at the registers and a few port arcs, measured on the routed tile,
# which flow/common/view_check.py holds the model to.
set figures [open $build/reports/8_views_$corner.figures w]
set check_outputs {out_valid out_hit out_key[0] out_key[11] scan_out}
set check_inputs {in_valid rst in_coef[0] in_offset[79] in_tmax[31]}
set check_load 5.0
set_load $check_load [all_outputs]
puts $figures "load $check_load"
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
}
puts $figures "min_clock_tree_path rise [tcl::mathfunc::min {*}$early]"
puts $figures "max_clock_tree_path rise [tcl::mathfunc::max {*}$late]"
foreach port $check_outputs {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -unconstrained -path_delay max -${edge}_to [get_ports $port]] 0]
    puts $figures "$port rising_edge $edge [get_property [lindex [get_property $path points] end] arrival]"
  }
}
set period [get_property [get_clocks clk] period]
foreach port $check_inputs {
  set_input_delay 0 -clock clk [get_ports $port]
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -path_delay max -${edge}_from [get_ports $port]] 0]
    puts $figures "$port setup_rising $edge [expr {$period - [get_property $path slack]}]"
    set path [lindex [find_timing_paths -path_delay min -${edge}_from [get_ports $port]] 0]
    puts $figures "$port hold_rising $edge [expr {-[get_property $path slack]}]"
  }
}
close $figures

utl::redirectFileBegin $build/reports/8_views_$corner.rpt
report_clock_latency
report_checks -path_delay max -unconstrained -to [get_ports $check_outputs] -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1
utl::redirectFileEnd

# HAND-OFF VIEWS
# The netlist, the abstract and the constraints as read on the routed tile,
# where the port budgets name the register nearest the mean clock arrival.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  write_verilog $build/final.v
  set ::clock_tree_built 1
  read_constraints $sdc_func
  write_sdc $build/$design.sdc
}
