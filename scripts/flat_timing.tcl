source flow/common/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# Runs a command with its messages captured, prints them and returns them.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  return $log
}

proc warnings {log} {
  return [regexp -all -inline -line {^Warning.*$} $log]
}

# LIBRARIES AND NETLISTS
# The tile is read as its netlist, so its Liberty view is never loaded and every
# register inside the tiles is timed.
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
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is not read as a netlist"
  }
}

# PARASITICS
# A tile output that the top leaves open has no net outside the tile, and its SPEF
# port then reads as not connected. Every other SPEF warning stops the run.
set log [captured {read_spef $::env(TOP_SPEF)}]
foreach tile $tiles {
  append log [captured {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)}]
}
set open_ports {}
foreach warning [warnings $log] {
  if {[regexp {, (\S+) not connected to net (u_tile_\d+)/(\S+)\.$} $warning -> port tile net] && $port eq $net} {
    set pin [get_pins $tile/$port]
    if {[get_property $pin direction] eq "output" && [$pin net] eq "NULL"} {
      dict set open_ports $tile/$port 1
      continue
    }
  }
  error "parasitics: $warning"
}
puts "PARASITICS tile outputs left open at the top: [dict size $open_ports]"

# A driver without parasitics is a miss unless nothing loads it, such as an unused
# macro output or a spare tie cell.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> count] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  error "parasitic annotation report not understood"
}
if {$partial > 0} {
  error "$partial drivers with partial parasitics"
}
set unloaded 0
set missed {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend missed $name
  }
}
if {$unloaded + [llength $missed] != $count} {
  error "unannotated driver list not understood"
}
puts "PARASITICS unannotated drivers: $count, $unloaded without loads"
if {[llength $missed]} {
  error "no parasitics on the nets of [llength $missed] drivers: [lrange $missed 0 9]"
}

# CONSTRAINTS
# The mode's constraints are read as after the clock tree, so that the port delays
# count from the mean clock arrival. Here that mean covers the tiles' registers too.
set ::clock_tree_built 1
set log [captured {read_sdc constraints/falcon_sbc.$mode.sdc}]
if {[llength [warnings $log]] > 0} {
  error "constraints gave [llength [warnings $log]] warnings"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so in
# shift every register behind a gate would go untimed. The case on scan_en is moved
# from the port to the scan flops' SE pins, which selects the scan input as before and
# leaves the gates' SE pins free, so their registers are timed and the gates' own
# enable checks are added.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  puts "SCAN ENABLE case moved to [llength $scan_enables] scan flop pins"
}

# UNCLOCKED REGISTERS
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "UNCLOCKED [llength $unclocked] [lrange $unclocked 0 4]"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "SLACK setup %.1f" $setup]
puts [format "SLACK hold %.1f" $hold]
sta::redirect_file_begin $reports/paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pins slew cap} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {input_pins slew cap} -digits 1
sta::redirect_file_end

# CLOCK ARRIVAL AT REGISTERS
# The rising edge at every register's clock pin, late and early, with the macros'
# clock pins apart. OpenSTA passes no rising edge through a clock gate whose enable
# is held high, so a register without one is counted, in every mode.
proc rising_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) > 1e6 || abs($early) > 1e6} {
    return {}
  }
  return [list $late $early]
}

set macros [get_cells -filter "ref_name =~ fake*" *]
set handle [open $reports/clock_arrival.txt w]
set no_edge {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $macros [$pin instance]] >= 0} continue
  set arrival [rising_arrival $pin]
  if {![llength $arrival]} {
    lappend no_edge [get_full_name $pin]
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks} continue
  set name [get_full_name $pin]
  set group [expr {[string match u_tile_* $name] ? "tile" : "top"}]
  puts $handle [format "%s %.2f %.2f %s" $group {*}$arrival $name]
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property [$pin liberty_port] is_clock]} continue
    set arrival [rising_arrival $pin]
    if {![llength $arrival]} {
      lappend no_edge [get_full_name $pin]
      continue
    }
    puts $handle [format "macro %.2f %.2f %s" {*}$arrival [get_full_name $pin]]
  }
}
close $handle
puts "NO RISING EDGE [llength $no_edge] [lrange $no_edge 0 4]"

if {$mode ne "func"} {
  exit
}

# CENTRAL NETWORK PATHS
# The ten worst setup paths of two groups, each taken apart into cell and wire delay: the
# tiles' results into the sort and the stack, and the broadcasts from the top's registers
# into the tiles. In the flat netlist a tile's input pin is no endpoint, so the broadcasts
# are found through those pins, up to the tiles' registers. An
# increment that ends on an input pin is wire, one that ends on an output pin is cell.
set searches [list \
  results [list -through [get_pins u_tile_*/out_*] -to [get_cells {u_sort/* u_stack/*}]] \
  broadcast [list -through [get_pins u_tile_*/in_*]]]
set groups {}
set report ""
foreach {group search} $searches {
  set text [captured {
    report_checks -path_delay max {*}$search \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {input_pins} -digits 1
  }]
  append report "GROUP $group\n$text"
  set paths {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      lappend paths [dict create group $group start $start end "" launch "" cell 0.0 wire 0.0 pins 0 arrival "" slack ""]
      continue
    }
    if {![llength $paths]} continue
    set path [lindex $paths end]
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(\S+\)\s*$} $line -> delay time pin]} {
      if {[dict get $path arrival] ne ""} continue
      if {[dict get $path launch] eq ""} {
        dict set path launch $time
      } else {
        set direction [get_property [get_pins $pin] direction]
        if {$direction eq "input"} {
          dict set path wire [expr {[dict get $path wire] + $delay}]
        } elseif {$direction eq "output"} {
          dict set path cell [expr {[dict get $path cell] + $delay}]
        } else {
          error "path pin $pin has direction $direction"
        }
        dict incr path pins
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time\s*$} $line -> time]} {
      if {[dict get $path arrival] eq ""} {
        dict set path arrival $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> time]} {
      dict set path slack $time
    }
    lset paths end $path
  }
  if {[llength $paths] != 10} {
    error "[llength $paths] paths in group $group, expected 10"
  }
  lappend groups {*}$paths
}
set handle [open $reports/central_paths.rpt w]
puts $handle $report
close $handle

# The ten worst of both groups
set paths [lrange [lsort -real -index 1 [lmap path $groups { list $path [dict get $path slack] }]] 0 9]
set paths [lmap pair $paths { lindex $pair 0 }]

set handle [open $reports/central_paths.txt w]
set rank 0
foreach path $paths {
  incr rank
  dict with path {
    if {$end eq "" || $launch eq "" || $arrival eq "" || $slack eq "" || $pins < 2} {
      error "path $rank from $start not understood"
    }
    set sum [expr {$launch + $cell + $wire}]
    if {abs($sum - $arrival) > 0.05 * $pins + 0.1} {
      error [format "path %d: launch %.1f + cell %.1f + wire %.1f = %.1f, report gives %.1f" $rank $launch $cell $wire $sum $arrival]
    }
    set line [format "%2d %-9s %7.1f %7.1f %7.1f %7.1f %7.1f %s %s" $rank $group $slack $arrival $launch $cell $wire $start $end]
  }
  puts $handle $line
  puts "CENTRAL $line"
}
close $handle
