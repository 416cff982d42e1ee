# openroad -no_init -exit scripts/cell_share.tcl with DATABASE in the environment, and
# BLOCK_DATABASES (space-separated) for the hardened blocks that it instantiates.

set limit 25.0

proc fail {message} {
  puts "SLVT FAIL $message"
  exit 1
}

proc open_database {file} {
  if {![file exists $file]} {
    fail "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no block"
  }
  return [$chip getBlock]
}

# CELL COUNT
# Every standard cell counts but taps, fill and decap (CORE_SPACER), end caps and antenna
# diodes. Tie cells and clock tree cells count. Macros and hardened blocks are returned
# by name for the caller.
proc count_cells {block} {
  set counts [dict create R 0 L 0 SL 0 taps 0 fill 0 other 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    if {$type eq "CORE_SPACER" || [$master isFiller]} {
      dict incr counts fill
      continue
    }
    if {$type eq "CORE_ANTENNACELL" || [string match ENDCAP* $type]} {
      dict incr counts other
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      fail "[$inst getName] in [$block getName] has the cell $name of no known flavour"
    }
    dict incr counts $flavour
  }
  return [list $counts $blocks]
}

proc share {counts} {
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    return 0.0
  }
  return [expr {100.0 * [dict get $counts SL] / $cells}]
}

proc report {label counts} {
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "CELLS %-34s cells=%-7d R=%-7d L=%-7d SL=%-7d SL_share=%.2f%% (apart: taps=%d fill=%d endcap_antenna=%d)" \
    $label $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [share $counts] \
    [dict get $counts taps] [dict get $counts fill] [dict get $counts other]]
}

# TOP LEVEL
if {![info exists ::env(DATABASE)]} {
  fail "DATABASE is not set"
}
set top [open_database $::env(DATABASE)]
lassign [count_cells $top] top_counts instances
report "[$top getName] own" $top_counts

# HARDENED BLOCKS
set block_counts [dict create]
if {[info exists ::env(BLOCK_DATABASES)]} {
  foreach file $::env(BLOCK_DATABASES) {
    set block [open_database $file]
    lassign [count_cells $block] counts inner
    if {[dict size $inner] > 0} {
      fail "$file instantiates further blocks: [dict keys $inner]"
    }
    dict set block_counts [$block getName] $counts
    report [$block getName] $counts
  }
}

# ALL LEVELS
# The SRAM macros hold no standard cells. Any other block needs its database.
set total $top_counts
set levels [list [$top getName]]
set macros {}
dict for {name copies} $instances {
  if {![dict exists $block_counts $name]} {
    if {![string match fakeram* $name] && ![string match fakeregfile* $name]} {
      fail "no database for the block $name (set BLOCK_DATABASES)"
    }
    lappend macros "$copies x $name"
    continue
  }
  foreach key {R L SL taps fill other} {
    dict incr total $key [expr {$copies * [dict get $block_counts $name $key]}]
  }
  lappend levels "$copies x $name"
}
foreach name [dict keys $block_counts] {
  if {![dict exists $instances $name]} {
    fail "[$top getName] has no instance of $name"
  }
}
report "all levels ([join $levels { + }])" $total
if {[llength $macros] > 0} {
  puts "MACROS [join $macros {, }] (no standard cells counted)"
}

# RESULT
# Each level is held to the limit on its own, since each signs off alone.
set figures [list "[$top getName]_own=[format %.2f [share $top_counts]]%"]
set worst [share $top_counts]
dict for {name counts} $block_counts {
  lappend figures "$name=[format %.2f [share $counts]]%"
  set worst [expr {max($worst, [share $counts])}]
}
lappend figures "all=[format %.2f [share $total]]%"
set worst [expr {max($worst, [share $total])}]
if {$worst > $limit} {
  puts "SLVT FAIL [join $figures { }] limit=$limit%"
  exit 1
}
puts "SLVT PASS [join $figures { }] limit=$limit%"
