# SUPPLIES
# Every cell pin of a supply kind is on a net of that kind, every supply net
# has block pins, and the grid is connected. Once the cells are legal, the grid
# must reach each of them too.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr faults
      }
    }
  }
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set pins 0
    foreach bterm [$net getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {$pins == 0} {
      utl::warn FLW 41 "supply net [$net getName] has no block pin"
      incr faults
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      utl::warn FLW 42 "grid of [$net getName]: $message"
      incr faults
    }
  }
  if {$supplies < 2} {
    utl::warn FLW 43 "only $supplies supply nets"
    incr faults
  }
  if {$faults > 0} {
    utl::error FLW 44 "$faults supply faults"
  }
}

# MACROS
# Every macro is fixed, lies inside the core on the row grid in a legal
# orientation, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  lassign [$row getOrigin] row_x row_y
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 50 "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 51 "macro $name leaves the core"
      incr faults
    }
    if {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $site_height != 0} {
      utl::warn FLW 52 "macro $name is off the row grid"
      incr faults
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      utl::warn FLW 53 "macro $name is rotated ([$inst getOrient])"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 54 "macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    utl::error FLW 55 "$faults macro placement faults"
  }
  return [llength $macros]
}

# TIMING CHECKS
# Unconstrained endpoints, unclocked registers, ports without a delay, loops
# and clocks that reach no register all stop the flow.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 60 "check_setup found faults in the constraints"
  }
}
