# openroad -no_init -exit scripts/utilization.tcl with TILE_FLOORPLAN, TILE_DATABASE and
# TOP_DATABASE in the environment.

set start_target 58.0
set start_tolerance 1.0                      ;# the core is rounded up to whole site groups and row pairs
set aspect_limit 1.25
set channel_limit 12.0

proc fail {message} {
  puts "OUTLINE FAIL $message"
  exit 1
}

proc open_database {variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  set file $::env($variable)
  if {![file exists $file]} {
    fail "no database $file ($variable)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no block"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc box_area {block box} {
  expr {[microns $block [$box dx]] * [microns $block [$box dy]]}
}

# AREAS
# Standard cells are counted without taps, fill and decap; macros and hardened blocks
# are taken off the core area.
proc areas {block} {
  set cells 0.0
  set taps 0.0
  set blocks 0.0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [box_area $block $core]
  if {$core_area <= 0.0} {
    fail "[$block getName] has no core area"
  }
  return [dict create cells $cells taps $taps blocks $blocks core $core_area free [expr {$core_area - $blocks}]]
}

set problems 0
proc judge {ok line} {
  global problems
  if {!$ok} {
    incr problems
  }
  puts "[expr {$ok ? {pass} : {FAIL}}]  $line"
}

# TILE AT THE START
set tile_start [open_database TILE_FLOORPLAN]
set start [areas $tile_start]
if {[dict get $start cells] <= 0.0} {
  fail "$::env(TILE_FLOORPLAN) holds no standard cells"
}
set utilization [expr {100.0 * [dict get $start cells] / [dict get $start free]}]
judge [expr {abs($utilization - $start_target) <= $start_tolerance}] [format \
  "tile starting utilization %.2f%% (%.1f um2 of cells in %.1f um2 of core, taps %.1f um2 apart), target %.0f%% within %.0f point" \
  $utilization [dict get $start cells] [dict get $start core] [dict get $start taps] $start_target $start_tolerance]

set outline [$tile_start getDieArea]
set width [microns $tile_start [$outline dx]]
set height [microns $tile_start [$outline dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
judge [expr {$aspect <= $aspect_limit}] [format "tile outline %.3f x %.3f um, aspect %.3f, limit %.2f" $width $height $aspect $aspect_limit]

# TOP OUTLINE
set top [open_database TOP_DATABASE]
set die [$top getDieArea]
set top_width [microns $top [$die dx]]
set top_height [microns $top [$die dy]]
judge [expr {[$die dx] == [$die dy]}] [format "top outline %.3f x %.3f um, square to the database unit" $top_width $top_height]

# CHANNELS
# Each tile is paired with its nearest neighbour to the east in the same row and to the
# north in the same column. The gap between the outlines is the channel.
set tiles {}
set tile [open_database TILE_DATABASE]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$tile getName]} {
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    lappend tiles [$inst getBBox]
  }
}
if {[llength $tiles] < 2} {
  fail "[$top getName] holds [llength $tiles] instances of [$tile getName]"
}
set horizontal {}
set vertical {}
foreach a $tiles {
  set east ""
  set north ""
  foreach b $tiles {
    if {$a eq $b} continue
    if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMin] + [$a getDX] / 2} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$east eq "" || $gap < $east} { set east $gap }
    }
    if {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMin] + [$a getDY] / 2} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$north eq "" || $gap < $north} { set north $gap }
    }
  }
  if {$east ne ""} { lappend horizontal [microns $top $east] }
  if {$north ne ""} { lappend vertical [microns $top $north] }
}
foreach {direction gaps} [list "between columns" $horizontal "between rows" $vertical] {
  if {[llength $gaps] == 0} {
    judge 0 "no channel $direction"
    continue
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  judge [expr {$narrowest >= 0.0 && $widest <= $channel_limit}] [format \
    "channels %s: %d, %.3f to %.3f um, limit %.1f um" $direction [llength $gaps] $narrowest $widest $channel_limit]
}

# FINAL UTILIZATION
# For the record only: standard cells over the core area that macros and tiles leave free.
foreach {label block} [list [$tile getName] $tile [$top getName] $top] {
  set final [areas $block]
  puts [format "record  %s utilization %.2f%% (%.1f um2 of cells, taps %.1f um2 apart, %.1f um2 free of %.1f um2 core)" \
    $label [expr {100.0 * [dict get $final cells] / [dict get $final free]}] [dict get $final cells] \
    [dict get $final taps] [dict get $final free] [dict get $final core]]
}

# RESULT
set inputs "tile_floorplan=$::env(TILE_FLOORPLAN) tile=$::env(TILE_DATABASE) top=$::env(TOP_DATABASE)"
if {$problems > 0} {
  puts "OUTLINE FAIL $problems of 5 targets missed, $inputs"
  exit 1
}
puts "OUTLINE PASS 5 targets met, $inputs"
