# Holds a placed tile database and the tile's flow settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl with DATABASE and SETUP in the environment.

set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

foreach variable {DATABASE SETUP} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  setup: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(DATABASE)]} {
  puts "FAIL  setup: no database $::env(DATABASE)"
  exit 1
}
source $::env(SETUP)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# SETTINGS
judge "routing layers" [expr {$min_layer eq "M2" && $max_layer eq "M5"}] "signal layers $min_layer to $max_layer, M1 rails below"
judge "starting utilization" [expr {abs($core_utilization - 0.58) < 1e-6}] "flow setting $core_utilization"

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $scale}]
set core_height [expr {[$core dy] / $scale}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
judge "near-square core" [expr {$aspect <= 1.25}] [format "%.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# UTILIZATION
# Counted on standard cells of the placed block, taps included, as the flow sized the core.
set cell_area 0.0
set flops 0
set scan_flops 0
set sync_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match *FILL* [$master getName]] || [string match *DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
  if {[$master isSequential]} {
    switch -glob [$master getName] {
      SDFH* { incr scan_flops }
      DFFASRHQN* { incr sync_flops }
      ICG* - DLL* - DHL* { continue }
    }
    incr flops
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / ($scale * $scale))}]
judge "placed utilization" [expr {$utilization >= 52.0 && $utilization <= 64.0}] [format "%.1f%% of the core (58%% at the start, 52 to 64 allowed after scan and repair)" $utilization]

# PIN SIDES
# Inputs on the west edge and outputs on the east edge, all on M4.
set die [$block getDieArea]
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
  if {$side ne $wanted || $layer ne "M4"} {
    lappend wrong "[$bterm getName] ($side $layer)"
  }
}
judge "pin sides" [expr {$pins > 0 && [llength $wrong] == 0}] "$pins pins, [llength $wrong] off their edge or layer [lrange $wrong 0 4]"

# SCAN FLOPS
# The tile has no reset synchronizer, so every flop must be a scan flop.
judge "scan flops" [expr {$flops > 0 && $scan_flops == $flops && $sync_flops == 0}] "$scan_flops of $flops flops are scan flops"

# CHAIN
# Walk from scan_in through each flop's SI pin and out of its QN pin; buffers and
# inverters on the way are passed through.
proc next_sink {net} {
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set buffer $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  return $buffer
}
set chain 0
set reached ""
set visited [dict create]
# A one-bit port bus keeps its plain name after synthesis.
set net ""
foreach name {scan_in {scan_in[0]}} {
  set input [$block findBTerm $name]
  if {$input ne "NULL"} {
    set net [$input getNet]
    break
  }
}
while {$net ne ""} {
  set sink [next_sink $net]
  if {$sink eq ""} break
  if {[$sink getName] in {scan_out {scan_out[0]}}} {
    set reached scan_out
    break
  }
  set inst [$sink getInst]
  if {[dict exists $visited [$inst getName]]} break
  dict set visited [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[[$sink getMTerm] getName] ne "SI"} break
    incr chain
    set net [[$inst findITerm QN] getNet]
  } elseif {[string match BUF* $master] || [string match HB* $master]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
  } else {
    break
  }
}
judge "scan chain" [expr {$reached eq "scan_out" && $chain == $scan_flops}] "scan_in reaches $reached through $chain of $scan_flops scan flops"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
