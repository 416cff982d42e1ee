set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $scale}]
set die_height [expr {double([$die yMax]) / $scale}]
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.192
set pin_width 0.024

proc data_rank {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return -1
  }
  switch $bus {
    in_offset {
      set plane [expr {$bit / 16}]
      set pair [expr {$plane < 2 ? 0 : $plane - 1}]
      return [expr {$pair * 1000 + $bit}]
    }
    in_coef {
      return [expr {($bit / 64) * 1000 + 500 + $bit % 64}]
    }
    in_tmin {
      return [expr {4000 + $bit}]
    }
    in_tmax {
      return [expr {4100 + $bit}]
    }
  }
  return -1
}

proc place_edge {pins x first last} {
  global pin_layer track_offset track_pitch pin_length pin_width
  set first_track [expr {int(ceil(($first - $track_offset) / $track_pitch))}]
  set last_track [expr {int(floor(($last - $track_offset) / $track_pitch))}]
  set step [expr {($last_track - $first_track) / [llength $pins]}]
  if {$step < 2} {
    utl::error FLW 30 "[llength $pins] pins do not fit between $first and $last um"
  }
  set track [expr {$first_track + ($last_track - $first_track - $step * ([llength $pins] - 1)) / 2}]
  foreach pin $pins {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary -placed_status
    incr track $step
  }
}

# WEST INPUTS
# Data inputs go south to north in the order in which the planes use them: the
# offsets of the planes that share a coefficient pair, then that pair, and the
# ray limits last. Clock, reset, valid and scan sit in the middle of the edge.
set data {}
set control {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set rank [data_rank [$bterm getName]]
  if {$rank < 0} {
    lappend control [$bterm getName]
  } else {
    lappend data [list $rank [$bterm getName]]
  }
}
set data [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]
set middle [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 [expr {$middle - 1}]] [lsort -dictionary $control] [lrange $data $middle end]]
place_edge $west [expr {$pin_length / 2}] $core_margin [expr {$die_height - $core_margin}]

# EAST OUTPUTS
# The few outputs are spread over the middle third of the edge.
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getIoType] eq "OUTPUT"} {
    lappend east [$bterm getName]
  }
}
set east [lsort -dictionary $east]
place_edge $east [expr {$die_width - $pin_length / 2}] [expr {$die_height / 3}] [expr {2 * $die_height / 3}]
utl::info FLW 31 "[llength $west] pins on the west edge, [llength $east] on the east edge"
