# CLOCK RING
# The spine's repeaters stand in the strips around the tile array. The strips' centre
# lines form a rectangle, the ring, and a point of the ring is given by its distance along
# it, counted from the south-west corner through the south, east, north and west sides.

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
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [lmap l [clock_loads $net] { expr {[[$l getMTerm] getName] eq "SI" ? [continue] : $l} }]] != 1} continue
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

# PORT REGISTERS
# Registers whose data input a port drives, or whose output drives a port, through
# buffers and inverters only, with the die edge of that port: {instance edge ...}. Scan
# and test ports are left out, since they reach every flop.
proc port_registers {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} continue
    set box [$bterm getBBox]
    set edge [lindex [lsort -integer -index 0 [list \
      [list [expr {[$box xMin] - [$die xMin]}] west] \
      [list [expr {[$die xMax] - [$box xMax]}] east] \
      [list [expr {[$box yMin] - [$die yMin]}] south] \
      [list [expr {[$die yMax] - [$box yMax]}] north]]] 0 1]
    set direction [$bterm getIoType]
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {$direction ne "INPUT" || [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $edge
          }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [$inst getName] ni $seen} {
          lappend seen [$inst getName]
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL"} continue
            if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend frontier $next
            }
          }
        }
      }
    }
  }
  return $found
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

# Late arrival of the clock at the slowest corner
proc clock_arrival {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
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

# The latency of an entry is balanced at the slow and fast corners together: the mean of
# the two, each scaled to the slow corner by the ratio of the tile's insertion delays.
# The insertion is given as {corner ps ...}.
proc entry_latency {kind sinks insertion} {
  update_clock_arrivals
  set arrivals [lmap iterm $sinks { clock_arrivals $iterm }]
  set reference [dict get $insertion SS]
  set total 0.0
  dict for {corner delay} $insertion {
    set values [lmap arrival $arrivals { dict get $arrival $corner }]
    switch $kind {
      row {
        set latency [expr {[tcl::mathfunc::max {*}$values] + $delay}]
      }
      tile {
        set latency [expr {[mean $values] + $delay}]
      }
      default {
        set latency [mean $values]
      }
    }
    set total [expr {$total + $latency * $reference / $delay}]
  }
  return [expr {$total / [dict size $insertion]}]
}

# DELAY PADDING
# A chain of buffers in front of a tree's entry pin, placed beside it
proc pad_base {iterm} {
  return clock_pad_[string map {/ _ . _ [ _ ] _ \\ {}} [pin_name $iterm]]
}

proc pad_buffers {iterm} {
  set base [pad_base $iterm]
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp "^${base}_(\\d+)$" [$inst getName] -> index] ? [list $index [$inst getName]] : [continue]}
  }]
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc pad_count {iterm} {
  return [llength [pad_buffers $iterm]]
}

# The chain is cut from its end next to the entry, which keeps the names in sequence.
proc unpad_entry {iterm count} {
  remove_buffers {*}[lrange [pad_buffers $iterm] end-[expr {$count - 1}] end]
}

proc pad_entry {iterm count} {
  global clock_pad_buffer
  set cell $clock_pad_buffer
  set net [$iterm getNet]
  lassign [iterm_xy $iterm] x y
  set base [pad_base $iterm]
  set index [expr {[llength [pad_buffers $iterm]] ? [regsub {.*_} [lindex [pad_buffers $iterm] end] {}] + 1 : 0}]
  for {set k 0} {$k < $count} {incr k} {
    set name ${base}_[expr {$index + $k}]
    set buffer [new_buffer $name $cell $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net $name]
    [$buffer findITerm Y] connect $net
  }
  move_iterm $iterm $net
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

# CLOCK PIN SLEW
# Sign-off holds the clock slew at every register and macro clock pin to 60 ps at the
# typical corner. On the sixth pass's route, 119 pins were over it: the 56 registers of a
# clock gate that timing repair cloned after the tree was built (no buffer between, 379
# ps at TT), the five staging memories' clock pins behind their one-load ICGx1 gates (177
# to 183 ps), and single far registers on leaf nets of the tree (up to 182 ps). Here the
# slew is read at the slow corner, each pin over the threshold is found, and:
# a gate that drives only such pins, two at most, is sized up; otherwise the pins over
# the threshold on a net get one buffer for each group of at most max_loads of them,
# placed at the group's centre (the groups cut in halves across their longer side).
proc split_groups {iterms max_loads} {
  if {[llength $iterms] <= $max_loads} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [iterm_xy $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [iterm_xy $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [iterm_xy $iterm] $axis]
  }]] { lindex $pair 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_groups [lrange $sorted $half end] $max_loads]]
}

# Clock pins of registers and macros whose slew at the slow corner is over the threshold
# (ps), grouped by net: {net {iterm ...} ...}
proc slow_clock_pins {threshold} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [clock_loads $net] {
      # Sinks only: a buffer of the tree or a gate is no register for sign-off's count.
      set master [[$iterm getInst] getMaster]
      if {[sink_kind $iterm] eq "register" && ![$master isSequential]} continue
      if {[sink_kind $iterm] eq "gate"} continue
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew > $threshold} {
        dict lappend found [$net getName] $iterm
      }
    }
  }
  return $found
}

proc repair_clock_slew {threshold max_loads cell gate_cell} {
  set block [ord::get_db_block]
  set buffers 0
  set gates 0
  set pins 0
  dict for {name iterms} [slow_clock_pins $threshold] {
    incr pins [llength $iterms]
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [clock_loads $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
        [llength $loads] <= 2 && [llength $loads] == [llength $iterms]} {
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      set sized [regsub {^ICGx[0-9a-zA-Z]+_} $master "${gate_cell}_"]
      if {$sized ne $master} {
        $gate swapMaster [[ord::get_db] findMaster $sized]
        utl::info FLW 173 "[$gate getName]: $master sized to $sized for the slew at [pin_name [lindex $iterms 0]]"
        incr gates
      }
      continue
    }
    # Where most of a net's pins are slow, its driver is too weak for the whole net, and
    # the pins are split over two buffers at least.
    set size $max_loads
    if {[llength $iterms] >= 4 && 2 * [llength $iterms] > [llength $loads]} {
      set size [expr {min($max_loads, ([llength $iterms] + 1) / 2)}]
    }
    set base clock_leaf_[string map {/ _ . _ [ _ ] _ \\ {}} $name]
    # A later stage may repair a net that an earlier one split: its numbers go on.
    set number 0
    set index 0
    foreach group [split_groups $iterms $size] {
      while {[$block findInst ${base}_$number] ne "NULL" || [$block findNet ${base}_${number}_net] ne "NULL"} {
        incr number
      }
      lassign [centroid $group] x y
      set buffer [new_buffer ${base}_$number $cell $x $y]
      [$buffer findITerm A] connect $net
      set leaf [new_clock_net ${base}_$number]
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        move_iterm $iterm $leaf
      }
      incr index
      incr buffers
    }
    utl::info FLW 172 "$name: [llength $iterms] of [llength $loads] clock pins over $threshold ps at SS, on $index new leaf buffers"
  }
  utl::info FLW 174 "clock slew: $pins pins over $threshold ps at SS, $buffers leaf buffers added, $gates gates sized up"
  return $pins
}

# Names of the clocks that reach a pin, from the tags of its arrivals
proc clock_names {iterm} {
  set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
  set names {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> name]} {
      lappend names $name
    }
  }
  $paths finish
  return [lsort -unique $names]
}

# PORT REGISTER SKEW
# Sign-off holds the clock arrival of every register on a port path to within 5% of the
# period of the mean arrival of all the top's registers on clk, at each corner: the mean
# that the constraints' reference pin stands at (mean_clock_arrival), not the mean of the
# port registers alone. Measured against the port registers' own mean, the flow read the
# seventh and eighth passes 16 to 27 ps off signoff (eighth pass, build top10: port
# registers' mean 808.5 ps at SS, all registers' 792.1 ps, which signoff reports as its
# mean; the latest register, 849.9 ps, reads the same in both).
# port_arrivals gives the registers that port_registers finds on clk with their entry and
# arrivals: {name entry {corner ps ...}}.
proc port_arrivals {} {
  set owner [dict create]
  foreach {entry kind sinks} [clock_entries] {
    foreach iterm $sinks {
      dict set owner [[$iterm getInst] getName] $entry
    }
  }
  update_clock_arrivals
  set block [ord::get_db_block]
  set arrivals {}
  dict for {name edge} [port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_names $iterm] ne "clk"} continue
    set entry [expr {[dict exists $owner $name] ? [dict get $owner $name] : "none"}]
    lappend arrivals [list $name $entry [clock_arrivals $iterm]]
  }
  return $arrivals
}

# The largest distance from the mean over the corners given, with the entry of that
# register, whether it is late, and the entry whose port registers are earliest on
# average at that corner: {distance entry late earliest_entry}
proc port_skew_worst {arrivals corners} {
  set worst [list 0.0 none 0 none]
  foreach corner $corners {
    set values [lmap item $arrivals { dict get [lindex $item 2] $corner }]
    set mean [mean_clock_arrival clk $corner]
    set by_entry [dict create]
    foreach item $arrivals value $values {
      dict lappend by_entry [lindex $item 1] $value
    }
    set earliest [lindex [lsort -real -index 1 [lmap {entry list} $by_entry { list $entry [mean $list] }]] 0 0]
    foreach item $arrivals value $values {
      set distance [expr {abs($value - $mean)}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance [lindex $item 1] [expr {$value > $mean}] $earliest]
      }
    }
  }
  return $worst
}

proc port_skew_report {file corners limit} {
  set arrivals [port_arrivals]
  set handle [open $file w]
  foreach corner $corners {
    set values [lmap item $arrivals { dict get [lindex $item 2] $corner }]
    set mean [mean_clock_arrival clk $corner]
    set over 0
    set by_entry [dict create]
    foreach item $arrivals value $values {
      if {abs($value - $mean) > $limit} {
        incr over
      }
      dict lappend by_entry [lindex $item 1] $value
    }
    puts $handle [format "%s: %d port registers, mean of all registers %.1f ps (of the port registers %.1f ps), %d further than %.1f ps from it" \
      $corner [llength $values] $mean [mean $values] $over $limit]
    dict for {entry list} $by_entry {
      set label [expr {$entry eq "none" ? "none" : [pin_name $entry]}]
      puts $handle [format "  %-50s %4d  mean %+6.1f  from %+6.1f to %+6.1f ps" $label [llength $list] \
        [expr {[mean $list] - $mean}] [expr {[tcl::mathfunc::min {*}$list] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$list] - $mean}]]
    }
  }
  close $handle
  return [lindex [port_skew_worst $arrivals $corners] 0]
}

# After the balance of the entries, the port registers' arrivals can still stand further
# from the mean than sign-off allows, since an entry's padding is set by the mean of
# all its sinks and the registers of one entry spread (the west port cluster over 70 ps
# on the sixth pass). Each pass pads by one buffer the entry of the worst register if it
# is early; a pass that makes the worst distance larger is taken back, and the trim ends.
# Padding only, as in the balance, so a late worst register ends the trim: padding the
# port entries barely moves the mean of all registers, which the port registers are a
# ninth of.
proc trim_port_skew {corners target passes} {
  set worst [lindex [port_skew_worst [port_arrivals] $corners] 0]
  for {set pass 1} {$pass <= $passes && $worst > $target} {incr pass} {
    lassign [port_skew_worst [port_arrivals] $corners] worst entry late earliest
    set chosen [expr {$late ? "none" : $entry}]
    if {$chosen eq "none"} break
    clock_edit_begin
    pad_entry $chosen 1
    clock_edit_end
    set after [lindex [port_skew_worst [port_arrivals] $corners] 0]
    utl::info FLW 177 [format "port skew trim pass %d: %s padded by one buffer, worst %.1f to %.1f ps" \
      $pass [pin_name $chosen] $worst $after]
    if {$after >= $worst} {
      clock_edit_begin
      unpad_entry $chosen 1
      clock_edit_end
      break
    }
    set worst $after
  }
  return $worst
}

# BALANCE
# Padding buffers are added in front of every entry that is early, and taken away where a
# padded entry has become late, so that all entries meet the latest unpadded one, or a
# target that the caller gives. Removal can be left off, for an edit of a routed database
# inside an incremental global route, which a removed buffer stops (GRT-0703). The
# first pass counts on a slow padding buffer so that no entry overshoots, and the later
# passes use the delay that each chain showed. The stage gives the procs that open and
# close an edit of the placed or routed netlist.
proc balance_clocks {file insertion {given_target ""} {removal 1}} {
  global clock_pad_delay clock_balance_margin
  # The delay of one padding buffer is measured from each pass, but not taken below the
  # floor. On extracted wires a tile entry read 21 ps earlier in the pass after one
  # buffer was added, so the next pass took 5 ps a buffer, added nine and left the tiles
  # of rows 1 and 3 about 100 ps late (sixth pass, ECO stage). The ECO stage sets a floor
  # near a buffer's real delay; the stages before it keep the 5 ps they were built with.
  set floor [expr {[info exists ::clock_unit_floor] ? $::clock_unit_floor : 5.0}]
  set entries [clock_entries]
  set latencies {}
  set counts {}
  set units {}
  foreach {entry kind sinks} $entries {
    dict set latencies $entry [entry_latency $kind $sinks $insertion]
    dict set counts $entry [pad_count $entry]
    dict set units $entry $clock_pad_delay
  }
  set natural [lmap {entry kind sinks} $entries {
    expr {[dict get $counts $entry] || $kind eq "row" ? [continue] : [dict get $latencies $entry]}
  }]
  set target [expr {[tcl::mathfunc::max {*}$natural] + $clock_balance_margin}]
  if {$given_target ne ""} {
    set target $given_target
  }
  set handle [open $file w]
  foreach pass {1 2 3 4 5 6} {
    set added 0
    set removed 0
    clock_edit_begin
    set changes {}
    foreach {entry kind sinks} $entries {
      set latency [dict get $latencies $entry]
      set unit [dict get $units $entry]
      set count [dict get $counts $entry]
      # To the nearest whole buffer, early or late: a floor left entries up to one
      # buffer late unchanged (build top11, touch-up test: a tile 16 ps late kept its
      # four buffers).
      set change [expr {int(round(($target - $latency) / $unit))}]
      if {$change < 0} {
        set change [expr {$removal ? max(-$count, $change) : 0}]
      }
      dict set changes $entry $change
      puts $handle [format "pass %d  %-56s %-9s %7.1f ps  %3d padding %+d" \
        $pass [pin_name $entry] $kind $latency $count $change]
    }

    # A tile waits for the pass after its row gate has moved. Removal goes first, because
    # it needs the parasitics of an unchanged netlist.
    set moved_tiles {}
    foreach {entry kind sinks} $entries {
      if {$kind eq "row" && [dict get $changes $entry] != 0} {
        lappend moved_tiles {*}$sinks
      }
    }
    foreach {entry kind sinks} $entries {
      if {$kind eq "tile" && [lindex $sinks 0] in $moved_tiles} {
        dict set changes $entry 0
      }
    }
    dict for {entry change} $changes {
      if {$change < 0} {
        unpad_entry $entry [expr {-$change}]
        incr removed [expr {-$change}]
      }
    }
    foreach {entry kind sinks} $entries {
      set change [dict get $changes $entry]
      if {$change > 0} {
        pad_entry $entry $change
        incr added $change
      }
    }
    clock_edit_end
    foreach {entry kind sinks} $entries {
      set latency [entry_latency $kind $sinks $insertion]
      set count [pad_count $entry]
      set step [expr {$count - [dict get $counts $entry]}]
      if {$step != 0} {
        dict set units $entry [expr {max($floor, ($latency - [dict get $latencies $entry]) / $step)}]
      }
      dict set latencies $entry $latency
      dict set counts $entry $count
    }
    utl::info FLW 105 [format "balance pass %d: target %.1f ps, %d padding buffers added, %d removed" \
      $pass $target $added $removed]
    if {$added == 0 && $removed == 0} {
      break
    }
  }
  close $handle
  return $target
}

# BALANCE ON A ROUTED DATABASE
# A padding buffer put on an extracted net is not in that net's extraction, so a timing
# update after the edit reads the wire up to the old pin as gone. On the tenth pass the
# touch-up's balance (balance_clocks) read u_tile_8's entry at 788.9 ps against its
# target of 791.6 ps, and the route put it about 76 ps later: its first padding buffer
# took 79.3 ps on the branch's wire, and the balance had added four. Here every entry is
# measured once, on the extraction, before any edit, and its change is counted from the
# padding buffer's delay, rounded to the nearest buffer. The row gates keep their
# padding, so that each tile's change stands alone; a tile can lose its own padding at
# most. Returns the number of entries that cannot reach the target.
proc balance_counted {file insertion target} {
  global clock_pad_delay
  set unit $clock_pad_delay
  set entries [clock_entries]
  set plan {}
  foreach {entry kind sinks} $entries {
    if {$kind eq "row"} continue
    set latency [entry_latency $kind $sinks $insertion]
    set count [pad_count $entry]
    set change [expr {int(round(($target - $latency) / $unit))}]
    set short [expr {$change < -$count}]
    set change [expr {max(-$count, $change)}]
    lappend plan $entry $kind $latency $count $change $short
  }
  set handle [open $file w]
  set added 0
  set removed 0
  set unreachable 0
  foreach {entry kind latency count change short} $plan {
    puts $handle [format "%-56s %-9s %7.1f ps  %3d padding %+d  expected %7.1f ps%s" \
      [pin_name $entry] $kind $latency $count $change [expr {$latency + $change * $unit}] \
      [expr {$short ? "  (all padding removed, still late)" : ""}]]
    incr unreachable $short
  }
  close $handle
  clock_edit_begin
  foreach {entry kind latency count change short} $plan {
    if {$change < 0} {
      unpad_entry $entry [expr {-$change}]
      incr removed [expr {-$change}]
    }
  }
  foreach {entry kind latency count change short} $plan {
    if {$change > 0} {
      pad_entry $entry $change
      incr added $change
    }
  }
  clock_edit_end
  utl::info FLW 204 [format "counted balance: target %.1f ps, %d padding buffers added, %d removed, %d entries late with no padding left" \
    $target $added $removed $unreachable]
  return $unreachable
}
