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
proc repair_clock_slew_siblings {threshold max_loads cell gate_cell} {
  set block [ord::get_db_block]
  set siblings 0
  set buffers 0
  set gates 0
  set pins 0
  dict for {name iterms} [slow_clock_pins $threshold] {
    incr pins [llength $iterms]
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
    # DRT-0222 in the ECO stage's route of build top12).
    set keep_first [expr {$input ne "NULL" && [llength $iterms] == [llength $loads]}]
    foreach group [split_groups $iterms $size] {
      if {$keep_first && $index == 0} {
        incr index
        continue
      }
      while {[$block findInst ${base}_$number] ne "NULL" || [$block findNet ${base}_${number}_net] ne "NULL"} {
        incr number
      }
      lassign [centroid $group] x y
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
