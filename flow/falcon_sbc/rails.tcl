# SUPPLY RAILS FAR FROM A STRAP
# The macros' grids cut the top grid's M5 straps at each macro's halo, a few nanometres
# short of the rail of the first row beyond it. That rail then has no via up to M5 over
# the macro's width and feeds its cells along the M1 and M2 rail from the first strap
# past the macro's edge: on the eighth pass the 74 worst points of the drop analysis
# (2.13% of VDD against the top's 2% share) lay on one such rail, under the west ports'
# input buffers beside a staging SRAM. The procedures below find the cells on rails whose
# nearest via from M2 to M3 is farther than a limit, and block those stretches of the
# rows, so that the legalizer moves the cells off them.

# Rail (dbu of its centre line) -> sorted x (dbu) of the supply vias from M2 up
proc rail_vias {} {
  set block [ord::get_db_block]
  set vias [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  dict for {y xs} $vias {
    dict set vias $y [lsort -integer -unique $xs]
  }
  return $vias
}

# The stretch of a rail around x that is farther than limit from every via from M2 up:
# {x0 x1}, or {} where x lies within the limit of a via. The core's edges bound a
# stretch that has no via on that side.
proc rail_gap {vias y x limit left right} {
  set xs [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]
  set i [lsearch -integer -bisect $xs $x]
  set x0 [expr {$i < 0 ? $left : [lindex $xs $i] + $limit}]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] - $limit : $right}]
  return [expr {$x > $x0 && $x < $x1 ? [list $x0 $x1] : {}}]
}

# Standard cells (not fill, taps or end caps) whose bottom or top rail has no via from M2
# up within limit_um of the cell's centre: a list of {instance rail_y x0 x1}, the last two
# bounding the stretch of that rail that lies farther than the limit from its vias
proc far_rail_cells {limit_um} {
  set block [ord::get_db_block]
  set vias [rail_vias]
  set limit [ord::microns_to_dbu $limit_um]
  set core [$block getCoreArea]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach y [list [$box yMin] [$box yMax]] {
      set gap [rail_gap $vias $y $x $limit [$core xMin] [$core xMax]]
      if {[llength $gap]} {
        lappend found [list $inst $y {*}$gap]
        break
      }
    }
  }
  return $found
}

# Placement blockages over both rows beside each such stretch
proc block_far_rails {far} {
  set block [ord::get_db_block]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set stretches [dict create]
  foreach item $far {
    lassign $item inst y x0 x1
    dict set stretches [list $y $x0 $x1] 1
  }
  set blockages {}
  foreach stretch [dict keys $stretches] {
    lassign $stretch y x0 x1
    lappend blockages [odb::dbBlockage_create $block $x0 [expr {$y - $row}] $x1 [expr {$y + $row}]]
  }
  return $blockages
}

# Rows whose bottom or top rail has a stretch longer than 2 * limit_um without a via from
# M2 up, counted from the row's ends: a list of {row rail_y x0 x1} for each such stretch
proc rail_gaps {limit_um} {
  set block [ord::get_db_block]
  set vias [rail_vias]
  set limit [ord::microns_to_dbu $limit_um]
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      set xs [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]
      set last [$box xMin]
      set first_edge 1
      foreach x [concat [lmap x $xs { expr {$x > [$box xMin] && $x < [$box xMax] ? $x : [continue]} }] [$box xMax]] {
        set span [expr {$x - $last}]
        # From a row's end the stretch counts once, between vias twice.
        set allowed [expr {($first_edge || $x == [$box xMax]) ? $limit : 2 * $limit}]
        if {$span > $allowed} {
          lappend found [list $row $y $last $x]
        }
        set last $x
        set first_edge 0
      }
    }
  }
  return $found
}
