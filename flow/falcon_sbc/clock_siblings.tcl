# CLOCK PIN SLEW BY SIBLING BUFFERS
# repair_clock_slew (clock.tcl) gives a leaf net's slow clock pins a new buffer below the
# net, one level deeper than the rest of the tree: on the eighth pass its leaf buffers
# put registers about 20 ps later than their neighbours, which left hold 31.5 ps short at
# FF and took skew across the hierarchy from 122.7 to 163.7 ps at SS. Here a leaf net that
# a buffer drives gets, for its slow pins, a copy of that buffer beside them, driven
# from the buffer's own input: the pins keep their depth in the tree, and both buffers
# drive less than the one did. A net that a clock gate drives keeps the old repair: the
# gate is sized up where it drives one or two pins, and its slow pins get a leaf buffer
# otherwise, since a copied gate would load the gate's enable logic too.

# Buffers of a built tree below its entry, which may be copied or given other loads
proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
    ([string match clkbuf_* $name] || [string match clock_sibling_* $name] ||
     [string match clock_split_* $name] || [string match clock_leaf_* $name])}]
}

# The net that a tree's entry drives, above a net of the tree, and the number of tree
# buffers between them: {net depth}
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $depth]
}

# Input pins of tree buffers whose slew at the slow corner is over the threshold, on
# nets that a tree buffer drives: {net {iterm ...} ...}. On the thirteenth pass the
# sibling buffers of the ECO stage and of touch-up round 1 hung on a BUFx8 of the job
# unit's tree, whose net then reached 166 um and gave the last of them 686 ps at SS, and
# the registers behind it were clocked about 140 ps after the rest.
proc slow_tree_pins {threshold} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
    foreach iterm [clock_loads $net] {
      if {![tree_buffer [$iterm getInst]]} continue
      if {[get_property [get_pins [pin_name $iterm]] slew_max] > $threshold} {
        dict lappend found [$net getName] $iterm
      }
    }
  }
  return $found
}

# FAR REGISTERS
# A slow register pin whose tree has another leaf buffer at the same depth within the
# reach joins that leaf, which adds no buffer to the tree. The far leaf move of the tree
# stage does the same on placement wires; here it also covers the pins that the route
# left slow.
proc move_far_clock_pins {slow reach max_loads} {
  set block [ord::get_db_block]
  set moved 0
  set left [dict create]
  dict for {name iterms} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
      dict set left $name $iterms
      continue
    }
    lassign [tree_root $net] root depth
    set leaves [lmap leaf [tree_leaves $root] {
      lassign $leaf leaf_net
      expr {[dict exists $slow [$leaf_net getName]] || [lindex [tree_root $leaf_net] 1] != $depth ? [continue] : $leaf}
    }]
    set stay {}
    foreach iterm $iterms {
      if {[tree_buffer [$iterm getInst]]} {
        lappend stay $iterm
        continue
      }
      lassign [iterm_xy $iterm] x y
      set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        expr {[llength [clock_loads $leaf_net]] >= $max_loads ? [continue] :
          [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_net]}
      }]] 0]
      if {[llength $nearest] && [lindex $nearest 0] <= $reach} {
        move_iterm $iterm [lindex $nearest 1]
        incr moved
      } else {
        lappend stay $iterm
      }
    }
    if {[llength $stay]} {
      dict set left $name $stay
    }
  }
  utl::info FLW 209 "$moved slow clock pins moved to a leaf buffer of their tree within [format %.0f [ord::dbu_to_microns $reach]] um"
  return $left
}

proc repair_clock_slew_siblings {threshold max_loads cell gate_cell} {
  set block [ord::get_db_block]
  set siblings 0
  set buffers 0
  set gates 0
  set pins 0
  set slow [slow_clock_pins $threshold]
  dict for {name iterms} [slow_tree_pins $threshold] {
    dict lappend slow $name {*}$iterms
  }
  dict for {name iterms} $slow {
    incr pins [llength $iterms]
  }
  set slow [move_far_clock_pins $slow [ord::microns_to_dbu 30] $max_loads]
  dict for {name iterms} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [clock_loads $net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set input [expr {[string match BUF* $master] ? [[[$driver getInst] findITerm A] getNet] : "NULL"}]
    if {$input eq "NULL" && [string match ICG* $master] &&
        [llength $loads] <= 2 && [llength $loads] == [llength $iterms]} {
      set gate [$driver getInst]
      set sized [regsub {^ICGx[0-9a-zA-Z]+_} $master "${gate_cell}_"]
      if {$sized ne $master} {
        $gate swapMaster [[ord::get_db] findMaster $sized]
        utl::info FLW 173 "[$gate getName]: $master sized to $sized for the slew at [pin_name [lindex $iterms 0]]"
        incr gates
      }
      continue
    }
    set size $max_loads
    if {[llength $iterms] >= 4 && 2 * [llength $iterms] > [llength $loads]} {
      set size [expr {min($max_loads, ([llength $iterms] + 1) / 2)}]
    }
    set kind [expr {$input eq "NULL" ? "clock_leaf" : "clock_sibling"}]
    set base ${kind}_[string map {/ _ . _ [ _ ] _ \\ {}} $name]
    set number 0
    set index 0
    set made 0
    # Where every load of the net is slow, the first group stays on the buffer itself, so
    # that it keeps a load (a buffer that drives nothing left its net without a route guide:
    # DRT-0222 in the ECO stage's route of build top12). The buffer moves to that group's
    # centre: left where it stood, the centre of all its pins, a sibling of the thirteenth
    # pass drove registers 55 um away.
    set keep_first [expr {$input ne "NULL" && [llength $iterms] == [llength $loads]}]
    foreach group [split_groups $iterms $size] {
      lassign [centroid $group] x y
      if {$keep_first && $index == 0} {
        [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
        incr index
        continue
      }
      while {[$block findInst ${base}_$number] ne "NULL" || [$block findNet ${base}_${number}_net] ne "NULL"} {
        incr number
      }
      if {$input eq "NULL"} {
        set buffer [new_buffer ${base}_$number $cell $x $y]
        [$buffer findITerm A] connect $net
        incr buffers
      } else {
        set buffer [new_buffer ${base}_$number $master $x $y]
        [$buffer findITerm A] connect $input
        incr siblings
      }
      set leaf [new_clock_net ${base}_$number]
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        move_iterm $iterm $leaf
      }
      incr index
      incr made
    }
    utl::info FLW 196 "$name: [llength $iterms] of [llength $loads] clock pins over $threshold ps at SS, on $made new [expr {$input eq "NULL" ? "leaf" : "sibling"}] buffers"
  }
  utl::info FLW 197 "clock slew: $pins pins over $threshold ps at SS, $siblings sibling and $buffers leaf buffers added, $gates gates sized up"
  return $pins
}
