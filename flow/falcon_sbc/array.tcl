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

# Tile boxes in database units, each with the x where its west keep-out begins and the
# y span of its east keep-out
proc tile_boxes {} {
  global tile_keepout_west tile_keepout_east
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sbc_tile"} continue
    set box [$inst getBBox]
    set third [expr {[$box getDY] / 3}]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {[$box xMin] - [ord::microns_to_dbu $tile_keepout_west]}] \
      [expr {[$box xMax] + [ord::microns_to_dbu $tile_keepout_east]}] \
      [expr {[$box yMin] + $third}] [expr {[$box yMax] - $third}]]
  }
  return $boxes
}

# Repair drops buffers along a net's route, also over the tiles, which have no rows. Such
# a cell goes to the channel beside its tile that is nearest to the pins it connects, not
# nearest to the cell: a repeater on a row broadcast belongs in the channel that the wire
# turns down in. The west and east exits clear the pin keep-outs.
proc move_off_tiles {} {
  set margin [ord::microns_to_dbu 0.6]
  set boxes [tile_boxes]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    foreach box $boxes {
      lassign $box left bottom right top west_exit east_exit east_low east_high
      if {$centre_x < $west_exit || $centre_x >= $right || $centre_y < $bottom || $centre_y >= $top} continue
      set east_x [expr {$centre_y + $height >= $east_low && $centre_y - $height <= $east_high ? $east_exit : $right}]
      set exits [list \
        [list [expr {$west_exit - $width - $margin}] $y] \
        [list [expr {$east_x + $margin}] $y] \
        [list $x [expr {$bottom - $height - $margin}]] \
        [list $x [expr {$top + $margin}]]]
      set points [connected_points $inst]
      if {[llength $points] == 0} {
        set points [list [list $x $y]]
      }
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
      break
    }
  }
  puts "REPAIR moved $moved cells off the tiles"
}

# Electrical repair of every net, the scan nets too. repair_design leaves nets under case
# analysis alone, and the scan enable reaches every flop, so the cases are lifted while
# it runs.
proc repair_all_nets {args} {
  global case_ports slew_margin cap_margin
  foreach {port value} $case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$args
  foreach {port value} $case_ports {
    set_case_analysis $value [get_ports $port]
  }
}
