source flow/common/kit.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# LIBRARIES AND DATABASE
# The tiles are timed by the Liberty view of the signed-off tile, as the top's sign-off
# times them.
foreach library [kit_liberty $corner {L R SL}] {
  read_liberty $library
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_ODB)
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances, expected 16"
}
foreach tile $tiles {
  if {[get_property $tile ref_name] ne "sbc_tile" || [get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is not the tile's Liberty cell"
  }
}

# CONSTRAINTS AND PARASITICS
# The constraints are read as after the clock tree and before the parasitics, so that
# the port delays count from the mean clock arrival and no load is set after the SPEF.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]} {
  error "parasitic annotation report not understood"
}
puts "PARASITICS $unannotated unannotated drivers"

# Objects of a group, which must not be empty: an empty -from, -through or -to list
# would leave that side of the search open and match every path of the design.
proc objects {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} {
    error "no $kind match $pattern"
  }
  return $found
}

# GROUPS OF THE CENTRAL NETWORK
# Each group gives its search up to the endpoints, its endpoints, and the patterns that a
# path's start and end must match. A path out of a tile starts at the tile's output pin,
# since the tile's Liberty view has no register.
set staging_rams [objects cells {u_job_in/g_staging*u_macro}]
set tile_outputs [objects pins {u_tile_*/out_*}]
set sort_cells [objects cells u_sort/*]
set groups [list \
  staging [list -from $staging_rams] [objects cells u_dist/*] {u_job_in/g_staging*u_macro/*} {u_dist/*} \
  broadcast {} [objects pins {u_tile_*/in_*}] {*} {u_tile_*/in_*} \
  results [list -through $tile_outputs] $sort_cells {u_tile_*/out_*} {u_sort/*} \
  sort [list -from $sort_cells] [concat $sort_cells [objects cells u_stack/*]] {u_sort/*} {u_sort/* u_stack/*}]

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# PATHS
# The ten worst setup paths of each group, one for each endpoint. The steps of each path
# are summed at once, since the next search frees its points. A step that ends on a driver
# is cell delay, and one that ends on a load is wire delay.
set paths {}
set summary {}
foreach {group search ends start_pattern end_pattern} $groups {
  set found [find_timing_paths {*}$search -to $ends -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    error "group $group matches no path"
  }
  foreach end $found {
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_object [get_property $end endpoint]
    set end_pin [get_full_name $end_object]
    if {![matches $start_pattern $start_pin] || ![matches $end_pattern $end_pin]} {
      error "group $group found a path from $start_pin to $end_pin"
    }
    set start ""
    set cell 0.0
    set wire 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$start eq ""} {
        if {[get_full_name $pin] ne $start_pin} {
          error "path to $end_pin does not begin at its startpoint $start_pin"
        }
        set start $arrival
      } elseif {[$pin is_driver]} {
        set cell [expr {$cell + $arrival - $previous}]
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
      set previous $arrival
    }
    lappend paths [list [get_property $end slack] $group $start_pin $end_pin $search $start $cell $wire $previous $end_object]
  }
  set line [format "%-9s %2d paths, worst slack %7.1f ps" $group [llength $found] [get_property [lindex $found 0] slack]]
  lappend summary $line
  puts "GROUP $line"
}

# TEN WORST
# A register between two groups can end a path in each, so endpoints are counted once.
set worst {}
set seen {}
foreach path [lsort -real -index 0 $paths] {
  set end_pin [lindex $path 3]
  if {[dict exists $seen $end_pin]} continue
  dict set seen $end_pin 1
  lappend worst $path
  if {[llength $worst] == 10} break
}
if {[llength $worst] != 10} {
  error "[llength $worst] central paths, expected 10"
}

# REPORT LINES
# Each path is reported again by its group's search to its own endpoint, which gives the
# same path with its report lines. The launch is the clock's edge and network delay at the
# startpoint, and the step from there to the startpoint (clock to output) is cell delay.
set rows {}
set reports {}
foreach path $worst {
  lassign $path slack group start_pin end_pin search start cell wire arrival end_object
  sta::redirect_string_begin
  report_checks {*}$search -to $end_object -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -fields {input_pins} -digits 1
  set report [string trim [regsub -all -line {^\[WARNING STA-1010\].*\n} [sta::redirect_string_end] ""]]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)\s*$} $report -> edge] ||
      ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \(propagated\)\s*$} $report -> latency] ||
      ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time\s*$} $report -> report_arrival] ||
      ![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$} $report -> report_slack]} {
    error "report of the path to $end_pin not understood"
  }
  if {abs($report_slack - $slack) > 0.1 || abs($report_arrival - $arrival) > 0.1} {
    error "report of the path to $end_pin gives slack $report_slack and arrival $report_arrival,\
      the search $slack and $arrival"
  }
  set launch [expr {$edge + $latency}]
  set cell [expr {$cell + $start - $launch}]
  lappend rows [list $group $slack $launch $cell $wire $arrival $start_pin $end_pin]
  lappend reports $report
}

# RECORD
set table [open $out/central_paths.txt w]
puts $table "Ten worst setup paths of the central network at $corner, func mode (ps)"
puts $table "database $::env(TOP_ODB)"
puts $table "parasitics $::env(TOP_SPEF)"
puts $table "tile view $::env(TILE_LIB)"
puts $table ""
puts $table "Worst paths of each group, one for each endpoint"
foreach line $summary {
  puts $table "  $line"
}
puts $table ""
puts $table [format "%4s %-9s %7s %7s %7s %7s %7s  %s" rank group slack launch cell wire arrival "start -> end"]
set rank 0
foreach row $rows {
  incr rank
  set line [format "%4d %-9s %7.1f %7.1f %7.1f %7.1f %7.1f  %s -> %s" $rank {*}$row]
  puts $table $line
  puts "CENTRAL $line"
}
set rank 0
foreach report $reports {
  incr rank
  puts $table "\nPath $rank\n$report"
}
close $table
