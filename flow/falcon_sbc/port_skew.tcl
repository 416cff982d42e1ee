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
