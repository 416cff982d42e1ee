set block [ord::get_db_block]
set db [ord::get_db]

proc clock_buffer {name cell x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net named like an instance makes its SPEF nodes (net:node) read as pins
# of that instance, so the output net of each buffer takes a suffix.
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  return $net
}

# Sink pins split into groups of about equal count and compact shape: columns
# of equal count from west to east, then rows of equal count in each column.
proc clock_groups {pins size} {
  set count [expr {int(ceil(double([llength $pins]) / $size))}]
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set points {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $x $y $pin]
  }
  set points [lsort -integer -index 0 $points]
  set groups {}
  set first 0
  for {set column 0} {$column < $columns} {incr column} {
    set rows [expr {$count / $columns + ($column < $count % $columns)}]
    set last [expr {round(double([llength $points]) * ($column + 1) / $columns) - 1}]
    set strip [lsort -integer -index 1 [lrange $points $first $last]]
    set first [expr {$last + 1}]
    for {set row 0} {$row < $rows} {incr row} {
      set from [expr {round(double([llength $strip]) * $row / $rows)}]
      set to [expr {round(double([llength $strip]) * ($row + 1) / $rows) - 1}]
      lappend groups [lmap point [lrange $strip $from $to] {lindex $point 2}]
    }
  }
  return $groups
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Clock input of a branch's first cell moves behind a new buffer
proc pad_branch {head pin name cell} {
  set iterm [$head findITerm $pin]
  set net [$iterm getNet]
  lassign [$head getLocation] x y
  set pad [clock_buffer $name $cell $x $y]
  set padded [clock_net $name]
  $iterm disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $iterm connect $padded
}

# Mean late arrival at a branch's registers, in ps
proc branch_latency {nets} {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ROOT
# One buffer at the clock pin keeps the load that the top's tree sees small
# and fixed, and drives the tile's own wire to the gates.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root [clock_buffer clock_root $clock_root_cell [$pin_box xMax] [$pin_box yMin]]
set root_net [clock_net clock_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# BRANCHES
# Every clock gate drives its registers through one driver and a row of leaf
# buffers, two levels in all. The gates sit near the middle of the tile, and a
# deeper tree would take from the enable's setup at the gate what it adds to
# the registers' latency. The drivers go beside their gate, because ICGx1 is
# slow into any wire, and a large branch is split between several of them,
# west to east, because one driver is slow into the wire to many leaves.
set branches {}
set branch 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set leaves {}
  set leaf_nets {}
  set index 0
  foreach group [clock_groups $sinks $clock_leaf_size] {
    lassign [centroid $group] x y
    set leaf [clock_buffer clock_branch${branch}_leaf$index $clock_leaf_cell $x $y]
    set leaf_net [clock_net clock_branch${branch}_leaf$index]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm Y] connect $leaf_net
    lappend leaves [$leaf findITerm A]
    lappend leaf_nets [$leaf_net getName]
    incr index
  }
  set drivers [expr {int(ceil(double([llength $leaves]) / $clock_drive_fanout))}]
  lassign [$gate getLocation] x y
  for {set part 0} {$part < $drivers} {incr part} {
    set from [expr {[llength $leaves] * $part / $drivers}]
    set to [expr {[llength $leaves] * ($part + 1) / $drivers - 1}]
    set driver [clock_buffer clock_branch${branch}_drive$part $clock_drive_cell $x $y]
    set drive_net [clock_net clock_branch${branch}_drive$part]
    foreach iterm [lrange $leaves $from $to] {
      $iterm connect $drive_net
    }
    [$driver findITerm A] connect $gated
    [$driver findITerm Y] connect $drive_net
  }
  $gated setSigType CLOCK
  dict set branches $branch [dict create head $gate pin CLK nets $leaf_nets]
  utl::info FLW 100 "branch $branch, [$gate getName]: [llength $sinks] registers, [llength $leaves] leaf buffers"
  incr branch
}

# UNGATED REGISTERS
# The few registers on the root net get a buffer of their own, to be padded
# like a branch.
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
    lappend ungated $iterm
  }
}
if {[llength $ungated] > 0} {
  lassign [centroid $ungated] x y
  set head [clock_buffer clock_ungated $clock_leaf_cell $x $y]
  set ungated_net [clock_net clock_ungated]
  foreach iterm $ungated {
    $iterm disconnect
    $iterm connect $ungated_net
  }
  [$head findITerm A] connect $root_net
  [$head findITerm Y] connect $ungated_net
  dict set branches $branch [dict create head $head pin A nets [list [$ungated_net getName]]]
  utl::info FLW 101 "branch $branch: [llength $ungated] ungated registers"
}

# BALANCE
# Early branches get buffers ahead of their gate, which keeps the gate's own
# enable window, until each lies within a few ps of the latest one. Coarse
# pads close most of the gap and fine ones the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latency {}
dict for {branch info} $branches {
  dict set latency $branch [branch_latency [dict get $info nets]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
dict for {branch info} $branches {
  set pads 0
  while {$target - [dict get $latency $branch] > $clock_pad_tolerance} {
    set cell [expr {$target - [dict get $latency $branch] > $clock_coarse_step ? $clock_coarse_pad : $clock_fine_pad}]
    pad_branch [dict get $info head] [dict get $info pin] clock_branch${branch}_pad$pads $cell
    estimate_parasitics -placement
    dict set latency $branch [branch_latency [dict get $info nets]]
    incr pads
    if {$pads > 8} {
      utl::error FLW 102 "branch $branch does not reach $target ps"
    }
  }
  utl::info FLW 103 [format "branch %d: %d pad buffers, %.1f ps against %.1f" $branch $pads [dict get $latency $branch] $target]
}
