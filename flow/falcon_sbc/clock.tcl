# CLOCK RING
# No cell may stand over the tile array or in its channels, so clock buffers stand in the
# strips around it. The strips' centre lines form a rectangle, the ring, and a point of the
# ring is given by its distance along it, counted from the south-west corner through the
# south, east, north and west sides.

# Each side's centre line lies midway across the rows of its strip. Beside the macro
# columns only the narrowest common span of the rows counts.
proc ring_setup {} {
  global ring
  lassign [array_box] left bottom right top
  set west {}
  set east {}
  set south {}
  set north {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom} {
      lappend south [$box yMin] [$box yMax]
    } elseif {[$box yMin] >= $top} {
      lappend north [$box yMin] [$box yMax]
    } elseif {[$box xMax] <= $left} {
      lappend west [list [$box xMin] [$box xMax]]
    } elseif {[$box xMin] >= $right} {
      lappend east [list [$box xMin] [$box xMax]]
    }
  }
  foreach side {west east} {
    set spans [set $side]
    set low [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 0 }]]
    set high [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]]
    set ring($side) [expr {($low + $high) / 2}]
  }
  set ring(south) [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$south]) / 2}]
  set ring(north) [expr {([tcl::mathfunc::min {*}$north] + [tcl::mathfunc::max {*}$north]) / 2}]
  set ring(width) [expr {$ring(east) - $ring(west)}]
  set ring(height) [expr {$ring(north) - $ring(south)}]
  set ring(length) [expr {2 * ($ring(width) + $ring(height))}]
  utl::info FLW 100 [format "clock ring x %.2f to %.2f, y %.2f to %.2f um, %.0f um long" \
    [ord::dbu_to_microns $ring(west)] [ord::dbu_to_microns $ring(east)] \
    [ord::dbu_to_microns $ring(south)] [ord::dbu_to_microns $ring(north)] \
    [ord::dbu_to_microns $ring(length)]]
}

# Position along the ring of the nearest ring point
proc ring_position {x y} {
  global ring
  set x [expr {min(max($x, $ring(west)), $ring(east))}]
  set y [expr {min(max($y, $ring(south)), $ring(north))}]
  set sides [list \
    [list [expr {abs($y - $ring(south))}] [expr {$x - $ring(west)}]] \
    [list [expr {abs($x - $ring(east))}] [expr {$ring(width) + $y - $ring(south)}]] \
    [list [expr {abs($y - $ring(north))}] [expr {$ring(width) + $ring(height) + $ring(east) - $x}]] \
    [list [expr {abs($x - $ring(west))}] [expr {2 * $ring(width) + $ring(height) + $ring(north) - $y}]]]
  return [lindex [lsort -integer -index 0 $sides] 0 1]
}

proc ring_point {position} {
  global ring
  set s [expr {$position % $ring(length)}]
  if {$s < $ring(width)} {
    return [list [expr {$ring(west) + $s}] $ring(south)]
  }
  set s [expr {$s - $ring(width)}]
  if {$s < $ring(height)} {
    return [list $ring(east) [expr {$ring(south) + $s}]]
  }
  set s [expr {$s - $ring(height)}]
  if {$s < $ring(width)} {
    return [list [expr {$ring(east) - $s}] $ring(north)]
  }
  set s [expr {$s - $ring(width)}]
  return [list $ring(west) [expr {$ring(north) - $s}]]
}

# Signed shortest distance along the ring
proc ring_offset {from to} {
  global ring
  set offset [expr {($to - $from) % $ring(length)}]
  return [expr {$offset > $ring(length) / 2 ? $offset - $ring(length) : $offset}]
}

# NETLIST EDITS
proc new_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net named like an instance would make its SPEF nodes read as pins of that instance,
# so the nets built here carry a suffix.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Cells that drive only the enable of a gate, walked back from its ENA pin through
# single-load nets, stopping after a register and before a port or a macro
proc follow_enable {gate} {
  set target [$gate getLocation]
  set moved 0
  set frontier [list [$gate findITerm ENA]]
  while {[llength $frontier]} {
    set iterm [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [clock_loads $net]] != 1} continue
    set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    if {[llength $outputs] != 1} continue
    $inst setLocation {*}$target
    incr moved
    if {![$master isSequential]} {
      lappend frontier {*}[lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    }
  }
  return $moved
}

# RING TREE
# The source net drives repeaters every step along the ring in both directions, as far as
# its farthest sink, and each sink hangs on the last repeater before it.
proc ring_tree {name source_net source_position sinks step cell} {
  set chains [dict create 1 {} -1 {}]
  foreach iterm $sinks {
    set offset [ring_offset $source_position [ring_position {*}[iterm_xy $iterm]]]
    set direction [expr {$offset < 0 ? -1 : 1}]
    dict lappend chains $direction [list [expr {abs($offset)}] $iterm]
  }
  set count 0
  dict for {direction members} $chains {
    set nets [list $source_net]
    foreach member [lsort -integer -index 0 $members] {
      lassign $member distance iterm
      set node [expr {int($distance / $step)}]
      while {[llength $nets] <= $node} {
        set index [llength $nets]
        set position [expr {$source_position + $direction * $index * $step}]
        set suffix [expr {$direction > 0 ? "a" : "b"}]
        set buffer [new_buffer ${name}_${suffix}$index $cell {*}[ring_point $position]]
        [$buffer findITerm A] connect [lindex $nets end]
        set net [new_clock_net ${name}_${suffix}$index]
        [$buffer findITerm Y] connect $net
        lappend nets $net
        incr count
      }
      move_iterm $iterm [lindex $nets $node]
    }
  }
  return $count
}

# SINKS
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "sbc_tile"} {
    return tile
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc centroid {iterms} {
  set xs [lmap iterm $iterms { lindex [iterm_xy $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [iterm_xy $iterm] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Registers and macro pins below a net, through the buffers of a built tree
proc tree_sinks {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Nets of a built tree that drive sinks, with the location of their driver
proc tree_leaves {net} {
  set found {}
  set direct 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } else {
      set direct 1
    }
  }
  if {$direct} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net {*}[iterm_xy $iterm]]
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The path iterator sees only arrivals that a timing update has found.
proc update_clock_arrivals {} {
  sta::worst_slack_cmd max
}

# Arrival of the clock's rising edge at each corner, midway between its early and late
# arrival as sign-off counts it: {corner ps ...}
proc clock_arrivals {iterm} {
  set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend bounds $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $bounds {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Arrival at the slowest corner loaded
proc clock_arrival {iterm} {
  return [tcl::mathfunc::max {*}[dict values [clock_arrivals $iterm]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TILE INSERTION DELAY
# The tile's Liberty view gives the latency of its own tree as min and max clock tree path
# arcs on its clock pin. The mean of the two rise values is the delay added to the pin.
proc tile_insertion {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 101 "$library gives no $kind on the clock pin"
    }
    lappend values $value
  }
  return [list [mean $values] {*}$values]
}

# ENTRIES
# The pins where the ring hands the clock to a leaf tree, a gate or a tile driver, each
# with the sinks whose arrival it sets: {pin kind sinks}. A row gate is padded for the
# earliest need of its tiles, and each tile's driver for the rest.
proc clock_entries {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
      set registers [lmap iterm $sinks { expr {[sink_kind $iterm] eq "register" ? $iterm : [continue]} }]
      set tiles [lmap iterm $sinks { expr {[sink_kind $iterm] eq "tile" ? $iterm : [continue]} }]
      if {[llength $tiles]} {
        lappend found [$inst findITerm CLK] row $tiles
      } elseif {[llength $registers]} {
        lappend found [$inst findITerm CLK] registers $registers
      } elseif {[llength $sinks] == 1 && [sink_kind [lindex $sinks 0]] eq "macro"} {
        lappend found [$inst findITerm CLK] macro $sinks
      }
    } elseif {[string match clock_cluster_* $name]} {
      lappend found [$inst findITerm A] registers [tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match clock_tile_* $name]} {
      lappend found [$inst findITerm A] tile [tree_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Latency of an entry at each corner, {corner ps}. A row is as late as its latest tile,
# and a tile's registers follow its pin by the insertion delay of that corner's view.
proc entry_latency {kind sinks insertions} {
  set arrivals {}
  foreach iterm $sinks {
    dict for {corner arrival} [clock_arrivals $iterm] {
      dict lappend arrivals $corner $arrival
    }
  }
  return [dict map {corner values} $arrivals {
    set value [expr {$kind eq "row" ? [tcl::mathfunc::max {*}$values] : [mean $values]}]
    expr {$kind in {row tile} ? $value + [dict get $insertions $corner] : $value}
  }]
}

# DELAY PADDING
# Two kinds of padding stand in front of an entry. A pad is a small buffer beside the
# entry, mostly cell delay, which the fast corner halves. A detour is a pair of ring
# buffers, one a ring step away and one back beside the entry, mostly wire delay, which
# the fast corner shortens little. The ring itself is mostly wire, so an entry near the
# clock entry that was padded with cells alone would come out early at the fast corner.
# A mix of both kinds meets the target at both corners.
proc pad_base {kind iterm} {
  return clock_${kind}_[string map {/ _ . _ [ _ ] _ \\ {}} [pin_name $iterm]]
}

proc pad_buffers {kind iterm} {
  set base [pad_base $kind $iterm]
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp "^${base}_(\\d+)$" [$inst getName] -> index] ? [list $index [$inst getName]] : [continue]}
  }]
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc pad_size {kind} {
  return [expr {$kind eq "detour" ? 2 : 1}]
}

proc pad_count {kind iterm} {
  return [expr {[llength [pad_buffers $kind $iterm]] / [pad_size $kind]}]
}

# The newest buffers of a kind go first, which keeps the names in sequence.
proc unpad_entry {kind iterm count} {
  remove_buffers {*}[lrange [pad_buffers $kind $iterm] end-[expr {$count * [pad_size $kind] - 1}] end]
}

proc pad_entry {kind iterm count} {
  global clock_pad_buffer clock_ring_buffer ring_step
  set net [$iterm getNet]
  set near [iterm_xy $iterm]
  set far [ring_point [expr {[ring_position {*}$near] + $ring_step}]]
  set base [pad_base $kind $iterm]
  set existing [pad_buffers $kind $iterm]
  set index [expr {[llength $existing] ? [regsub {.*_} [lindex $existing end] {}] + 1 : 0}]
  set places [expr {$kind eq "detour" ? [list $far $near] : [list $near]}]
  for {set k 0} {$k < $count} {incr k} {
    foreach place $places {
      set name ${base}_$index
      set buffer [new_buffer $name [expr {$kind eq "detour" ? $clock_ring_buffer : $clock_pad_buffer}] {*}$place]
      [$buffer findITerm A] connect $net
      set net [new_clock_net $name]
      [$buffer findITerm Y] connect $net
      incr index
    }
  }
  move_iterm $iterm $net
}

# REPORT
# Every corner loaded, from the arrivals midway between early and late. A tile's
# registers follow its pin by the insertion range of that corner's view, given as
# {corner library}.
proc clock_report {file libraries} {
  update_clock_arrivals
  set handle [open $file w]
  set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq "sbc_tile" ? $inst : [continue]} }]]
  dict for {corner library} $libraries {
    lassign [tile_insertion $library] insertion tile_min tile_max
    foreach clock {clk mem_clk ring_clk} {
      set registers {}
      set macros {}
      foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set iterm [sta::sta_to_db_pin $pin]
        set kind [sink_kind $iterm]
        if {$kind eq "register"} {
          lappend registers [dict get [clock_arrivals $iterm] $corner]
        } elseif {$kind eq "macro"} {
          lappend macros [pin_name $iterm] [dict get [clock_arrivals $iterm] $corner]
        }
      }
      set registers [lsort -real $registers]
      set low [lindex $registers 0]
      set high [lindex $registers end]
      puts $handle [format "%s %-8s registers %5d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
        $corner $clock [llength $registers] $low [mean $registers] $high [expr {$high - $low}]]
      foreach {name arrival} $macros {
        puts $handle [format "%s %-8s macro    %-44s %6.1f ps" $corner $clock $name $arrival]
      }
      if {$clock ne "clk"} continue
      foreach inst $tiles {
        set arrival [dict get [clock_arrivals [$inst findITerm clk]] $corner]
        set low [expr {min($low, $arrival + $tile_min)}]
        set high [expr {max($high, $arrival + $tile_max)}]
        puts $handle [format "%s %-8s tile     %-12s pin %6.1f  registers %6.1f to %6.1f ps" \
          $corner $clock [$inst getName] $arrival [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}]]
      }
      puts $handle [format "%s %-8s with the tiles: latency %6.1f to %6.1f, skew %5.1f ps" \
        $corner $clock $low $high [expr {$high - $low}]]
    }
  }
  close $handle
}

# BALANCE
# The entries are brought to one target at both corners. The target at the slow corner is
# the latest unpadded entry; at the fast corner it is the lowest one that every entry can
# reach with some mix of pads and detours. Each pass solves every entry's counts from the
# delays of the two kinds, fitted to the first two passes, whose changes are large; fits to
# the small corrections after them wandered. An entry within the tolerance is left alone.
# The stage gives the
# procs that open and close an edit of the placed or routed netlist.
proc balance_clocks {file insertions} {
  global clock_pad_delay clock_detour_delay clock_balance_margin clock_row_reserve
  lassign [dict keys $insertions] slow fast
  set units [dict create pad $clock_pad_delay detour $clock_detour_delay]
  set entries [clock_entries]
  set row_of {}
  foreach {entry kind sinks} $entries {
    if {$kind eq "row"} {
      foreach pin $sinks {
        dict set row_of $pin $entry
      }
    }
  }

  # Natural latencies, without the padding already in place
  set latencies [entry_latencies $entries $insertions]
  set natural {}
  foreach {entry kind sinks} $entries {
    set owners [list $entry]
    if {$kind eq "tile"} {
      lappend owners [dict get $row_of [lindex $sinks 0]]
    }
    set value [dict get $latencies $entry]
    foreach owner $owners {
      foreach type {pad detour} {
        set count [pad_count $type $owner]
        dict for {corner unit} [dict get $units $type] {
          dict set value $corner [expr {[dict get $value $corner] - $count * $unit}]
        }
      }
    }
    if {$kind ne "row"} {
      dict set natural $entry $value
    }
  }
  set ratio_pad [expr {[dict get $units pad $fast] / [dict get $units pad $slow]}]
  set ratio_detour [expr {[dict get $units detour $fast] / [dict get $units detour $slow]}]
  set slow_values [lmap value [dict values $natural] { dict get $value $slow }]
  set low_terms [lmap value [dict values $natural] { expr {[dict get $value $fast] - $ratio_pad * [dict get $value $slow]} }]
  set high_terms [lmap value [dict values $natural] { expr {[dict get $value $fast] - $ratio_detour * [dict get $value $slow]} }]
  set slow_target [expr {max([tcl::mathfunc::max {*}$slow_values] + $clock_balance_margin,
    ([tcl::mathfunc::max {*}$low_terms] - [tcl::mathfunc::min {*}$high_terms]) / ($ratio_detour - $ratio_pad))}]
  set lower [tcl::mathfunc::max {*}[lmap term $low_terms { expr {$term + $ratio_pad * $slow_target} }]]
  set upper [tcl::mathfunc::min {*}[lmap term $high_terms { expr {$term + $ratio_detour * $slow_target} }]]
  set fast_target [expr {$lower + 0.25 * ($upper - $lower)}]
  set target [dict create $slow $slow_target $fast $fast_target]

  set handle [open $file w]
  puts $handle [format "target %s %.1f ps, %s %.1f ps" $slow $slow_target $fast $fast_target]
  foreach pass {1 2 3 4 5 6 7 8} {
    # A row gate moves in the first two passes only: half way in the first, for its latest
    # tile and a little short of the target, and the rest in the second at the delay that
    # its own padding showed. Its tiles follow from the third pass. A later change of the
    # gate would move the tiles that have met the target already.
    set changes {}
    foreach {entry kind sinks} $entries {
      if {$kind eq "row"} {
        set short [dict map {corner value} $target { expr {$value - $clock_row_reserve} }]
        if {$pass == 1} {
          set change [pad_change $entry [dict get $latencies $entry] $short $units]
          dict set changes $entry [lmap count $change { expr {$count / 2} }]
        } elseif {$pass == 2} {
          dict set changes $entry [pad_change $entry [dict get $latencies $entry] $short [dict get $row_units $entry]]
        } else {
          dict set changes $entry {0 0}
        }
      } elseif {$kind eq "tile"} {
        dict set changes $entry [expr {$pass > 2 ? [pad_change $entry [dict get $latencies $entry] $target $units] : {0 0}}]
      } else {
        dict set changes $entry [pad_change $entry [dict get $latencies $entry] $target $units]
      }
    }
    set added 0
    set removed 0
    clock_edit_begin

    # Removal goes first, because it needs the parasitics of an unchanged netlist.
    # Each insertion goes next to the entry, so detours come first and stand nearest the
    # ring, which drives their long hop, and the pads follow next to the entry.
    foreach order {remove add} {
      dict for {entry change} $changes {
        foreach type {detour pad} step [lreverse $change] {
          if {$order eq "remove" && $step < 0} {
            unpad_entry $type $entry [expr {-$step}]
            incr removed [expr {-$step}]
          } elseif {$order eq "add" && $step > 0} {
            pad_entry $type $entry $step
            incr added $step
          }
        }
      }
    }
    clock_edit_end
    hold_clock_cells FIRM
    set before $latencies
    set latencies [entry_latencies $entries $insertions]
    foreach {entry kind sinks} $entries {
      lassign [dict get $changes $entry] pads detours
      puts $handle [format "pass %d  %-56s %-9s %s %7.1f -> %7.1f  %s %7.1f -> %7.1f ps  pads %+d detours %+d" \
        $pass [pin_name $entry] $kind $slow [dict get $before $entry $slow] [dict get $latencies $entry $slow] \
        $fast [dict get $before $entry $fast] [dict get $latencies $entry $fast] $pads $detours]
    }
    if {$pass == 1} {
      set row_units [row_units $entries $changes $before $latencies $units]
    }
    if {$pass <= 2} {
      set units [fit_units $entries $changes $before $latencies $units $row_of]
    }
    puts $handle "units after pass $pass: $units"
    utl::info FLW 105 [format "balance pass %d: target %.1f / %.1f ps, %d padding buffers added, %d removed" \
      $pass $slow_target $fast_target $added $removed]
    if {$added == 0 && $removed == 0} {
      break
    }
  }
  close $handle
  hold_clock_cells PLACED
  return $target
}

# The clock cells built here stay where they are while the balance runs, so that a
# later pass does not move the chains that an earlier one measured.
proc hold_clock_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_|clkbuf_)} [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}

proc entry_latencies {entries insertions} {
  update_clock_arrivals
  set found {}
  foreach {entry kind sinks} $entries {
    dict set found $entry [entry_latency $kind $sinks $insertions]
  }
  return $found
}

# Counts of pads and detours to add (or take away) that bring one entry nearest to the
# target at both corners, searched up to a little beyond the exact solution
proc pad_change {entry latency target units} {
  global clock_balance_tolerance
  lassign [dict keys $target] slow fast
  set need_slow [expr {[dict get $target $slow] - [dict get $latency $slow]}]
  set need_fast [expr {[dict get $target $fast] - [dict get $latency $fast]}]
  set pad_slow [dict get $units pad $slow]
  set pad_fast [dict get $units pad $fast]
  set detour_slow [dict get $units detour $slow]
  set detour_fast [dict get $units detour $fast]
  set determinant [expr {$pad_slow * $detour_fast - $detour_slow * $pad_fast}]
  set pads [expr {round(($need_slow * $detour_fast - $detour_slow * $need_fast) / $determinant)}]
  set detours [expr {round(($pad_slow * $need_fast - $pad_fast * $need_slow) / $determinant)}]
  set pad_floor [expr {-[pad_count pad $entry]}]
  set detour_floor [expr {-[pad_count detour $entry]}]
  set best {0 0}
  set best_error [expr {max(abs($need_slow), abs($need_fast))}]
  if {$best_error <= $clock_balance_tolerance} {
    return $best
  }
  for {set a $pad_floor} {$a <= max($pad_floor, $pads) + 3} {incr a} {
    for {set b $detour_floor} {$b <= max($detour_floor, $detours) + 2} {incr b} {
      set error [expr {max(abs($need_slow - $a * $pad_slow - $b * $detour_slow),
        abs($need_fast - $a * $pad_fast - $b * $detour_fast))}]
      if {$error < $best_error - 0.5} {
        set best [list $a $b]
        set best_error $error
      }
    }
  }
  return $best
}

# Units of a row gate's own padding: the common ones, scaled at each corner by what its
# first change gave against what they predicted
proc row_units {entries changes before after units} {
  set found {}
  foreach {entry kind sinks} $entries {
    if {$kind ne "row"} continue
    lassign [dict get $changes $entry] pads detours
    set own $units
    dict for {corner unit} [dict get $units pad] {
      set predicted [expr {$pads * $unit + $detours * [dict get $units detour $corner]}]
      set actual [expr {[dict get $after $entry $corner] - [dict get $before $entry $corner]}]
      if {$predicted > 5.0 && $actual > 5.0} {
        set scale [expr {$actual / $predicted}]
        dict set own pad $corner [expr {$unit * $scale}]
        dict set own detour $corner [expr {[dict get $units detour $corner] * $scale}]
      }
    }
    dict set found $entry $own
  }
  return $found
}

# Delay of one pad and one detour at each corner, fitted by least squares to the changes
# of the last pass. Row gates, which have units of their own, are left out.
proc fit_units {entries changes before after units row_of} {
  foreach corner [dict keys [dict get $units pad]] {
    set aa 0.0
    set ab 0.0
    set bb 0.0
    set ay 0.0
    set by 0.0
    foreach {entry kind sinks} $entries {
      lassign [dict get $changes $entry] a b
      if {$a == 0 && $b == 0} continue
      if {$kind eq "row"} continue
      set y [expr {[dict get $after $entry $corner] - [dict get $before $entry $corner]}]
      set aa [expr {$aa + $a * $a}]
      set ab [expr {$ab + $a * $b}]
      set bb [expr {$bb + $b * $b}]
      set ay [expr {$ay + $a * $y}]
      set by [expr {$by + $b * $y}]
    }
    set determinant [expr {$aa * $bb - $ab * $ab}]
    if {$bb == 0 && $aa > 0} {
      set pad [expr {$ay / $aa}]
      if {$pad > 2.0} {
        dict set units pad $corner $pad
      }
    } elseif {abs($determinant) > 1.0} {
      set pad [expr {($ay * $bb - $by * $ab) / $determinant}]
      set detour [expr {($aa * $by - $ab * $ay) / $determinant}]
      if {$pad > 2.0 && $detour > 2.0} {
        dict set units pad $corner $pad
        dict set units detour $corner $detour
      }
    }
  }
  return $units
}
