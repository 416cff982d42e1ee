source flow/common/kit.tcl
set corner $::env(CORNER)

# LIBRARIES AND NETLIST
# The tile is read as its netlist, so its Liberty view is never loaded.
foreach library [kit_liberty $corner {L R SL}] {
  read_liberty $library
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design falcon_sbc
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances, expected 16"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# CLOCKS
read_sdc constraints/falcon_sbc.func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
# One line a pin: path, transitions per second, duty. Every pin must take its
# activity from the run, since a pin left out would get a default activity that
# says nothing about the idle run.
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    error "activity line not understood: $line"
  }
  lassign $fields path density duty
  set pin [sta::find_pin $path]
  if {$pin eq "NULL"} {
    error "activity for $path, which is not a pin of the netlist"
  }
  sta::set_power_pin_activity $pin $density $duty
  if {$path eq "clk"} {
    set run_clock $density
  }
}
close $handle
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated ""
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
    error "activity annotation line not understood: $line"
  }
  if {$origin eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if {$unannotated eq ""} {
  error "activity annotation report has no unannotated count"
}
set pins [expr {$annotated + $unannotated}]
puts [format "ANNOTATED %d of %d pins (%.2f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]
if {$annotated < 0.95 * $pins} {
  error "activity of only $annotated of $pins pins"
}

# The run's clock must be the constraints' clock.
if {![info exists run_clock]} {
  error "no activity for the clk port"
}
set period [get_property [get_clocks clk] period]
set expected [expr {2.0 / ($period * 1e-12)}]
puts [format "CLOCK clk %.4g toggles/s in the run, %.4g toggles/s from the constraints" $run_clock $expected]
if {abs($run_clock / $expected - 1.0) > 0.01} {
  error "clock of the run differs from the constraints by more than 1%"
}

# POWER
report_power -digits 5
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  error "design_power gave [llength $values] values"
}
foreach group $groups {
  puts "POWER $group [lrange $values 0 3]"
  set values [lrange $values 4 end]
}

# TILES AND TOP
# The standard-cell power inside the 16 tiles (internal, switching, leakage, total), for
# the share of each level.
set tiles {0.0 0.0 0.0 0.0}
foreach cell [get_cells u_tile_*/*] {
  set tiles [lmap sum $tiles value [sta::instance_power $cell [sta::cmd_scene]] { expr {$sum + $value} }]
}
puts "TILES $tiles"
