# PORT REGISTER TRIM ON A ROUTED DATABASE
# The counted balance of touch-up round 1 brings every entry to the tiles' mean, but the
# port registers are held to the mean of all the top's registers, and one entry's
# registers spread: on the thirteenth pass the stack's gate held 290 port registers from
# 39.9 ps before to 88.9 ps after that mean at SS, and signoff read 88.4 ps against 44.4.
# Like the balance, the trim is counted from the arrivals measured on the extraction
# before the balance, since a padding buffer on an extracted net reads its wire as gone:
# each register entry moves by the padding that the balance gave it, and the mean by
# the share of the registers that moved. Each pass then pads by one buffer the entry of
# the worst port register if it is early, or takes one away if it is late and padded,
# and a pass that leaves the worst distance no smaller is taken back and ends the trim.

# What the trim counts from, measured before the balance: {arrivals means pads}
proc port_trim_start {corners} {
  set means [dict create]
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set pads [dict create]
  foreach {entry kind sinks} [clock_entries] {
    dict set pads [pin_name $entry] [pad_count $entry]
  }
  return [list [port_arrivals] $means $pads]
}

proc trim_port_skew_counted {file start insertion target passes max_change} {
  global clock_pad_delay
  lassign $start arrivals means pads_before
  set entries [dict create]
  set registers [dict create]
  foreach {entry kind sinks} [clock_entries] {
    if {$kind ne "registers"} continue
    set name [pin_name $entry]
    dict set entries $name $entry
    dict set registers $name [llength [lmap iterm $sinks {
      expr {[sink_kind $iterm] eq "register" && [clock_names $iterm] eq "clk" ? $iterm : [continue]}
    }]]
  }
  set total [llength [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
    expr {[sink_kind [sta::sta_to_db_pin $pin]] eq "register" ? $pin : [continue]}
  }]]
  set units [dict create]
  dict for {corner delay} $insertion {
    dict set units $corner [expr {$clock_pad_delay * $delay / [dict get $insertion SS]}]
  }
  # Padding that the balance gave each entry, and the trim's own change
  set shifts [dict create]
  set trims [dict create]
  dict for {name entry} $entries {
    dict set shifts $name [expr {[pad_count $entry] - [dict get $pads_before $name]}]
    dict set trims $name 0
  }
  set worst_of {apply {{arrivals means units registers total shifts trims} {
    set worst [list 0.0 none 0]
    dict for {corner mean} $means {
      set unit [dict get $units $corner]
      set moved 0.0
      dict for {name count} $registers {
        set moved [expr {$moved + $count * ([dict get $shifts $name] + [dict get $trims $name])}]
      }
      set mean [expr {$mean + $moved * $unit / $total}]
      foreach item $arrivals {
        lassign $item register entry times
        set name [expr {$entry eq "none" ? "none" : [pin_name $entry]}]
        set change [expr {[dict exists $shifts $name] ? [dict get $shifts $name] + [dict get $trims $name] : 0}]
        set value [expr {[dict get $times $corner] + $change * $unit}]
        set distance [expr {abs($value - $mean)}]
        if {$distance > [lindex $worst 0]} {
          set worst [list $distance $name [expr {$value > $mean}]]
        }
      }
    }
    return $worst
  }}}
  set handle [open $file w]
  lassign [{*}$worst_of $arrivals $means $units $registers $total $shifts $trims] worst name late
  puts $handle [format "after the balance, counted: worst port register %.1f ps from the mean (%s, %s)" \
    $worst $name [expr {$late ? "late" : "early"}]]
  for {set pass 1} {$pass <= $passes && $worst > $target} {incr pass} {
    if {![dict exists $entries $name]} break
    set trim [dict get $trims $name]
    set step [expr {$late ? -1 : 1}]
    if {abs($trim + $step) > $max_change} break
    if {$late && [pad_count [dict get $entries $name]] + $trim <= 0} break
    dict set trims $name [expr {$trim + $step}]
    lassign [{*}$worst_of $arrivals $means $units $registers $total $shifts $trims] after next_name next_late
    puts $handle [format "pass %d  %-50s %+d  worst %.1f to %.1f ps" $pass $name $step $worst $after]
    if {$after >= $worst} {
      dict set trims $name $trim
      break
    }
    lassign [list $after $next_name $next_late] worst name late
  }
  clock_edit_begin
  set changed 0
  dict for {name trim} $trims {
    if {$trim < 0} {
      unpad_entry [dict get $entries $name] [expr {-$trim}]
    } elseif {$trim > 0} {
      pad_entry [dict get $entries $name] $trim
    }
    incr changed [expr {abs($trim)}]
  }
  clock_edit_end
  puts $handle [format "trimmed: %d padding buffers changed, worst port register %.1f ps from the mean, counted" $changed $worst]
  close $handle
  utl::info FLW 210 [format "counted port skew trim: %d padding buffers changed, worst port register %.1f ps from the mean" $changed $worst]
  return $worst
}

# LEAF TRIM
# Padding at an entry moves all its registers together, and one entry's port registers
# can spread wider than the limit allows: on the fourteenth pass's ECO route the west
# port cluster's ran from 14.4 ps before to 72.9 ps after the mean at SS. After the
# entry trim, each entry that holds port registers may move by up to max_pads more
# buffers either way, and each of its leaf buffers whose port registers are early is
# padded at its input by as many buffers as bring its earliest within the target while
# its latest stays within it. The entry's move is the one that leaves its worst port
# register nearest the mean. Everything is counted as in the entry trim; the small move
# of the mean by the entry's new padding is left out.
proc leaf_pads {list shift units target max_pads} {
  set pads 0
  for {set count 1} {$count <= $max_pads} {incr count} {
    set fits 1
    set early 0
    dict for {corner unit} $units {
      set values [lmap offsets $list { dict get $offsets $corner }]
      if {[tcl::mathfunc::max {*}$values] + ($shift + $count) * $unit > $target} { set fits 0 }
      if {[tcl::mathfunc::min {*}$values] + ($shift + $count - 1) * $unit < -$target} { set early 1 }
    }
    if {!$fits || !$early} break
    set pads $count
  }
  set worst 0.0
  dict for {corner unit} $units {
    foreach offsets $list {
      set worst [expr {max($worst, abs([dict get $offsets $corner] + ($shift + $pads) * $unit))}]
    }
  }
  return [list $pads $worst]
}

proc trim_port_leaves_counted {file start insertion target max_pads} {
  global clock_pad_delay
  lassign $start arrivals means pads_before
  set block [ord::get_db_block]
  set units [dict create]
  dict for {corner delay} $insertion {
    dict set units $corner [expr {$clock_pad_delay * $delay / [dict get $insertion SS]}]
  }
  # Entry shifts as padded now, and the mean that they give
  set entries [dict create]
  set shifts [dict create]
  set moved 0
  foreach {entry kind sinks} [clock_entries] {
    if {$kind ne "registers"} continue
    set name [pin_name $entry]
    dict set entries $name $entry
    set shift [expr {[pad_count $entry] - [dict get $pads_before $name]}]
    dict set shifts $name $shift
    incr moved [expr {$shift * [llength [lmap iterm $sinks {
      expr {[sink_kind $iterm] eq "register" && [clock_names $iterm] eq "clk" ? $iterm : [continue]}
    }]]}]
  }
  set total [llength [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
    expr {[sink_kind [sta::sta_to_db_pin $pin]] eq "register" ? $pin : [continue]}
  }]]
  set predicted [dict create]
  dict for {corner mean} $means {
    dict set predicted $corner [expr {$mean + $moved * [dict get $units $corner] / $total}]
  }
  # Port registers by entry and leaf buffer, with their counted distance from the mean
  # at each corner as padded now
  set leaves [dict create]
  foreach item $arrivals {
    lassign $item register entry times
    if {$entry eq "none" || ![dict exists $shifts [pin_name $entry]]} continue
    set entry_name [pin_name $entry]
    set shift [dict get $shifts $entry_name]
    set driver [[[[$block findInst $register] findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set offsets {}
    dict for {corner mean} $predicted {
      lappend offsets $corner [expr {[dict get $times $corner] + $shift * [dict get $units $corner] - $mean}]
    }
    dict set leaves $entry_name [[$driver getInst] getName] \
      [concat [expr {[dict exists $leaves $entry_name [[$driver getInst] getName]] ?
        [dict get $leaves $entry_name [[$driver getInst] getName]] : {}}] [list $offsets]]
  }
  set handle [open $file w]
  set padded 0
  set buffers 0
  set worst 0.0
  clock_edit_begin
  dict for {entry_name by_leaf} $leaves {
    set entry [dict get $entries $entry_name]
    set best {}
    for {set move -$max_pads} {$move <= $max_pads} {incr move} {
      if {[pad_count $entry] + $move < 0} continue
      set plan {}
      set entry_worst 0.0
      dict for {leaf list} $by_leaf {
        lassign [leaf_pads $list $move $units $target $max_pads] pads leaf_worst
        lappend plan $leaf $pads
        set entry_worst [expr {max($entry_worst, $leaf_worst)}]
      }
      if {$best eq "" || $entry_worst < [lindex $best 1] - 0.05 ||
          ($entry_worst <= [lindex $best 1] + 0.05 && abs($move) < abs([lindex $best 0]))} {
        set best [list $move $entry_worst $plan]
      }
    }
    lassign $best move entry_worst plan
    puts $handle [format "%-50s moved %+d, worst port register %.1f ps from the mean" $entry_name $move $entry_worst]
    if {$move > 0} {
      pad_entry $entry $move
    } elseif {$move < 0} {
      unpad_entry $entry [expr {-$move}]
    }
    foreach {leaf pads} $plan {
      if {$pads == 0} continue
      pad_entry [[$block findInst $leaf] findITerm A] $pads
      puts $handle [format "  %-60s padded by %d" $leaf $pads]
      incr padded
      incr buffers $pads
    }
    set worst [expr {max($worst, $entry_worst)}]
  }
  clock_edit_end
  close $handle
  utl::info FLW 212 [format "leaf trim: %d leaf buffers padded by %d buffers, worst port register %.1f ps from the mean, counted" \
    $padded $buffers $worst]
  return $worst
}
