# Bounding box of the tile array in database units
proc array_box {} {
  set boxes [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "sbc_tile" ? [$inst getBBox] : [continue]}
  }]
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# Centre of every pin that shares a signal net with the instance, in database units
proc connected_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# The array has no rows, so a repeater that repair drops over a tile cannot be legalized
# nearby. Such cells are moved out to the edge of the array, where the west, east, north
# or south strip takes them. The edge is the one nearest to the pins that the cell
# connects, not to the cell itself: a repeater at the outputs of a west-column tile that
# went to the nearest edge, the west strip, sent its net 80 um back west before it crossed
# the die to the sort.
proc move_out_of_array {} {
  lassign [array_box] left bottom right top
  set margin [ord::microns_to_dbu 2.5]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    set points [connected_points $inst]
    if {[llength $points] == 0} {
      set points [list [list $x $y]]
    }
    set exits [list \
      [list [expr {$left - $margin}] $y] \
      [list [expr {$right + $margin}] $y] \
      [list $x [expr {$bottom - $margin}]] \
      [list $x [expr {$top + $margin}]]]
    set best {}
    foreach exit $exits {
      lassign $exit exit_x exit_y
      set length 0
      foreach point $points {
        lassign $point point_x point_y
        incr length [expr {abs($point_x - $exit_x) + abs($point_y - $exit_y)}]
      }
      lappend best [list $length $exit_x $exit_y]
    }
    lassign [lindex [lsort -integer -index 0 $best] 0] length new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  puts "REPAIR moved $moved cells out of the tile array"
}
