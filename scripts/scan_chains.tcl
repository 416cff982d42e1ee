# openroad -no_init -exit scripts/scan_chains.tcl with DATABASE and OUTPUT in the environment,
# BLOCK_CHAINS (the listing of the hardened block) where the database instantiates one, and
# CAPTURE_GROUPS (clocks pulsed together in capture, groups separated by semicolons).

proc fail {message} {
  puts "SCAN CHAINS FAIL $message"
  exit 1
}

foreach variable {DATABASE OUTPUT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set database $::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set design [$block getName]

# HARDENED BLOCK CHAINS
# The summary of a block's own listing gives each of its chains by port pair.
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  if {![file exists $::env(BLOCK_CHAINS)]} {
    fail "no block listing $::env(BLOCK_CHAINS)"
  }
  set stream [open $::env(BLOCK_CHAINS)]
  set module ""
  set section ""
  set block_cells [dict create]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Scan chains of (\S+)$} $line -> name]} {
      set module $name
    }
    if {[regexp {^chain\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s} $line -> input output clock length inversion]} {
      if {$module eq ""} {
        fail "$::env(BLOCK_CHAINS) names no design before its chains"
      }
      dict set block_chains $module $input [list $output $length $inversion]
    }
    # Cells of each chain in shift order, for the chains through the block's instances
    if {[regexp {^CHAIN (\S+) TO } $line -> input]} {
      set section $input
      dict set block_cells $input {}
    } elseif {$line eq ""} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*(\d+)\s+([01])\s+(\S+)\s+(\S+)$} $line -> position parity name master]} {
      dict lappend block_cells $section [list $name $master $parity]
    }
  }
  close $stream
  if {[dict size $block_chains] == 0} {
    fail "$::env(BLOCK_CHAINS) lists no chain"
  }
  dict for {module chains} $block_chains {
    dict for {input chain} $chains {
      set listed [expr {[dict exists $block_cells $input] ? [llength [dict get $block_cells $input]] : 0}]
      if {$listed != [lindex $chain 1]} {
        fail "$::env(BLOCK_CHAINS) lists $listed cells for the $module chain from $input of [lindex $chain 1] flops"
      }
      dict set block_chains $module $input [concat $chain [list [dict get $block_cells $input]]]
    }
  }
}

# CELL CLASSES
proc is_scan_flop {master} { string match SDFH* [$master getName] }
proc is_buffer {master} { regexp {^(BUF|HB)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }
proc is_clock_gate {master} { string match ICG* [$master getName] }
proc is_storage {master} { regexp {^(DFF|SDF|DHL|DLL)} [$master getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SCAN SINKS
# Returns every scan input, block scan input or output port that a net reaches
# through buffers and inverters, each with the inversions on the way.
proc scan_sinks {net inversion} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inversion]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list block $inst $inversion $pin]
    } elseif {[is_buffer $master]} {
      lappend sinks {*}[scan_sinks [output_net $inst] $inversion]
    } elseif {[is_inverter $master]} {
      lappend sinks {*}[scan_sinks [output_net $inst] [expr {1 - $inversion}]]
    }
  }
  return $sinks
}

# CLOCK DOMAIN
# The clock pin is traced back through buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
      set net [$input getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "unknown"
}

# CHAINS
# A chain starts at every input port that reaches a scan input.
set chains {}
set on_chain [dict create]
set blocks_on_chain [dict create]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set sinks [scan_sinks [$bterm getNet] 0]
  set sinks [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [continue] : $sink} }]
  if {[llength $sinks] == 0} continue
  set input [$bterm getName]
  set cells {}
  set length 0
  set own 0
  set clocks {}
  set output ""
  while {$output eq ""} {
    # A flop's output can also reach functional output ports, so a port ends the chain
    # only where no scan input follows, and only a scan port counts.
    set links [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [continue] : $sink} }]
    if {[llength $links] == 0} {
      set links [lmap sink $sinks { expr {[string match scan* [lindex $sink 1]] ? $sink : [continue]} }]
    }
    set sinks $links
    if {[llength $sinks] != 1} {
      set where [expr {[llength $cells] ? [lindex $cells end 0] : $input}]
      lappend problems "chain from $input: [llength $sinks] scan sinks after $where"
      break
    }
    lassign [lindex $sinks 0] kind target inversion pin
    switch $kind {
      port {
        set output $target
        set chain_inversion $inversion
      }
      flop {
        if {[dict exists $on_chain [$target getName]]} {
          lappend problems "chain from $input: [$target getName] is reached twice"
          break
        }
        dict set on_chain [$target getName] $input
        incr length
        incr own
        set inversion [expr {1 - $inversion}]
        set clock [clock_port [$target findITerm CLK]]
        lappend clocks $clock
        lappend cells [list [$target getName] [[$target getMaster] getName] $clock $length $inversion]
        set sinks [scan_sinks [[$target findITerm QN] getNet] $inversion]
      }
      block {
        set module [[$target getMaster] getName]
        if {![dict exists $block_chains $module $pin]} {
          fail "[$target getName] ($module) pin $pin has no chain in the block listing (set BLOCK_CHAINS)"
        }
        lassign [dict get $block_chains $module $pin] block_output block_length block_inversion block_list
        if {[dict exists $blocks_on_chain [$target getName] $pin]} {
          lappend problems "chain from $input: [$target getName] pin $pin is reached twice"
          break
        }
        dict set blocks_on_chain [$target getName] $pin $input
        set clock [clock_port [$target findITerm clk]]
        lappend clocks $clock
        foreach cell $block_list {
          lassign $cell name master parity
          incr length
          lappend cells [list [$target getName]/$name $master $clock $length [expr {$inversion ^ $parity}]]
        }
        set inversion [expr {$inversion ^ $block_inversion}]
        set sinks [scan_sinks [[$target findITerm $block_output] getNet] $inversion]
      }
    }
  }
  if {$output eq ""} continue
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend problems "chain from $input mixes clocks {$clocks}"
  }
  foreach clock $clocks {
    if {[$block findBTerm $clock] eq "NULL"} {
      lappend problems "chain from $input is clocked from $clock, not from a clock port"
    }
  }
  if {$chain_inversion != $length % 2} {
    lappend problems "chain from $input: inversion $chain_inversion does not follow from its $length flops"
  }
  set last [lindex $cells end 0]
  if {[string match *first_stage* $last]} {
    lappend problems "chain from $input ends on the synchronizer stage $last"
  }
  lappend chains [list $input $output [join $clocks ,] $length $chain_inversion $own $cells]
}
set chains [lsort -dictionary -index 0 $chains]
if {[llength $chains] == 0} {
  foreach problem [lrange $problems 0 19] {
    puts "PROBLEM $problem"
  }
  fail "no chain of $design reaches an output port"
}

# FLOPS OFF THE CHAINS
# Only the asynchronous flops of the reset synchronizers may stay off, since they have
# no scan twin and test_mode bypasses them in shift.
set excluded {}
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $block_chains [$master getName]]} {
      lappend macros [list [$inst getName] [$master getName]]
      continue
    }
    foreach pin [dict keys [dict get $block_chains [$master getName]]] {
      if {![dict exists $blocks_on_chain [$inst getName] $pin]} {
        lappend problems "the chain of [$inst getName] from $pin is on no chain"
      }
    }
    continue
  }
  if {![is_storage $master]} continue
  if {[is_scan_flop $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend problems "scan flop [$inst getName] is on no chain"
    }
    continue
  }
  if {[string match DFFASR* [$master getName]] && [string match *reset_sync* [$inst getName]]} {
    lappend excluded [list [$inst getName] [$master getName] "reset synchronizer with asynchronous clear or set, bypassed by test_mode"]
  } else {
    lappend excluded [list [$inst getName] [$master getName] "not a scan flop"]
    lappend problems "[$inst getName] ([$master getName]) is not a scan flop"
  }
}

# CAPTURE GROUPS
# The clocks of one group are pulsed together in a capture cycle, and every other clock is
# held. A clock that no group names is captured alone.
set capture_group [dict create]
if {[info exists ::env(CAPTURE_GROUPS)]} {
  foreach group [split $::env(CAPTURE_GROUPS) ";"] {
    foreach clock $group {
      dict set capture_group $clock [join $group " "]
    }
  }
}
proc group_of {clock} {
  expr {[dict exists $::capture_group $clock] ? [dict get $::capture_group $clock] : $clock}
}

# SOURCE CLOCKS
# Returns the clocks of the flops, blocks and macros that reach a net through combinational
# cells. Input ports add none.
set net_clocks [dict create]
proc source_clocks {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[dict exists $::net_clocks $id]} {
    return [dict get $::net_clocks $id]
  }
  dict set ::net_clocks $id {}
  set clocks {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_storage $master]} {
      set clocks [list [clock_port [$inst findITerm CLK]]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [string match -nocase *clk* [$mterm getName]]} {
          lappend clocks [clock_port $iterm]
        }
      }
    } elseif {![is_clock_gate $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend clocks {*}[source_clocks [$iterm getNet]]
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  dict set ::net_clocks $id $clocks
  return $clocks
}

# MASKED FLOPS
# A scan flop whose data input comes from a clock of another capture group captures a
# crossing, whose hold is not timed, so it is masked in every pattern.
set masked {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  set foreign [lmap source [source_clocks [[$inst findITerm D] getNet]] {
    expr {[group_of $source] eq [group_of $clock] ? [continue] : $source}
  }]
  if {[llength $foreign] > 0} {
    lappend masked [list [$inst getName] $clock [join $foreign ,]]
  }
}
set masked [lsort -dictionary -index 0 $masked]

# BALANCE
# Chains of one clock that pass through hardened blocks carry equal shares of the own flops.
set shares [dict create]
foreach chain $chains {
  lassign $chain input output clock length inversion own
  if {$length > $own} {
    dict lappend shares $clock $own
  }
}
set balance {}
dict for {clock counts} $shares {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  lappend balance "$clock shares [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
  if {$spread > 1} {
    lappend problems "own flops on the $clock chains range from [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
  }
}

# LISTING
set stream [open $::env(OUTPUT) w]
puts $stream "Scan chains of $design"
puts $stream "Written by scripts/scan_chains.tcl from $database"
puts $stream ""
puts $stream "Shift with scan_en and test_mode at 1 and both resets held inactive. Each SDFH flop"
puts $stream "passes on the inverse of its scan input. The inversion column gives the polarity of"
puts $stream "a cell's output against the chain's scan input, so a bit leaves a chain inverted when"
puts $stream "the chain's inversion is 1. Lengths count the flops inside hardened blocks."
puts $stream ""
puts $stream [format "%-5s %-14s %-14s %-9s %6s %9s %5s" "" scan_in scan_out clock length inversion own]
foreach chain $chains {
  lassign $chain input output clock length inversion own
  puts $stream [format "%-5s %-14s %-14s %-9s %6d %9d %5d" chain $input $output $clock $length $inversion $own]
}
foreach chain $chains {
  lassign $chain input output clock length inversion own cells
  puts $stream ""
  puts $stream "CHAIN $input TO $output ($clock, $length flops)"
  puts $stream [format "%9s %9s  %-60s %s" position inversion cell master]
  foreach cell $cells {
    lassign $cell name master clock position parity
    puts $stream [format "%9s %9d  %-60s %s" $position $parity $name $master]
  }
}
puts $stream ""
puts $stream "CAPTURE"
puts $stream "Capture with scan_en at 0, test_mode at 1 and the resets held inactive. A capture cycle"
puts $stream "pulses the clocks of exactly one group below and holds the others. The flops under MASKED"
puts $stream "take their data from a clock of another group, so their captured values are masked in"
puts $stream "every pattern."
set groups [lsort -unique [lmap clock [lsort -unique [lmap chain $chains { lindex $chain 2 }]] { group_of $clock }]]
foreach group $groups {
  puts $stream "group $group"
}
puts $stream ""
puts $stream "MASKED"
puts $stream [format "%-60s %-9s %s" flop clock from]
foreach flop $masked {
  lassign $flop name clock sources
  puts $stream [format "%-60s %-9s %s" $name $clock $sources]
}
puts $stream ""
puts $stream "OFF THE CHAINS"
foreach flop $excluded {
  lassign $flop name master reason
  puts $stream [format "%-60s %-26s %s" $name $master $reason]
}
foreach macro $macros {
  lassign $macro name master
  puts $stream [format "%-60s %-26s %s" $name $master "memory macro, not scanned"]
}
close $stream

# RESULT
foreach problem [lrange $problems 0 19] {
  puts "PROBLEM $problem"
}
set flops_on_chains [dict size $on_chain]
set summary "chains=[llength $chains] scan_flops=$scan_flops on_chains=$flops_on_chains excluded=[llength $excluded] masked=[llength $masked]"
foreach line $balance {
  append summary ", $line"
}
append summary " listing=$::env(OUTPUT)"
if {[llength $problems] > 0} {
  puts "SCAN CHAINS FAIL problems=[llength $problems] $summary"
  exit 1
}
puts "SCAN CHAINS PASS $summary"
