# SCAN CHAINS
# Chains never mix clock domains. Core chain i starts with tile i, whose scan_in pin stays
# on the scan_in[i] port as synthesis left it, and goes on from the tile's scan_out pin
# through a share of the top's own core flops to scan_out[i]. The top's core flops are cut
# into four bands from south to north, one for each row of tiles, and each band into four
# shares from west to east, one for each tile of the row. The memory interface flops and
# the ring flops form one chain each. SDFH has only QN, so every link inverts the data.
set block [ord::get_db_block]

proc scan_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_chain]
    $bterm connect $net
  }
  return $net
}

# A chain whose last flop is a synchronizer's first stage would give that stage a second
# load, so such flops are moved to the front.
proc chain_order {flops} {
  set inner [lmap inst $flops { expr {[string match *first_stage* [$inst getName]] ? $inst : [continue]} }]
  set others [lmap inst $flops { expr {[string match *first_stage* [$inst getName]] ? [continue] : $inst} }]
  return [concat $inner $others]
}

proc link_chain {net flops} {
  set block [ord::get_db_block]
  foreach inst [chain_order $flops] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  return $net
}

# A scan output port moves to the net of its chain's last flop. The RTL ties the memory and
# ring scan outputs low, and those tie cells go.
proc drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $net
}

# DOMAINS
set domains [dict create clk {} mem_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    utl::error FLW 71 "scan flop [$inst getName] is clocked by {$clocks}"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clocks [list $x $y $inst]
}

# CORE CHAINS
set core [lsort -integer -index 1 [dict get $domains clk]]
set tiles [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sbc_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> index] ? [list $inst $index] : [continue]}
}]]
# Chain i takes base or base + 1 of the top's flops, so that all 16 differ by one flop at
# most, and band r holds the flops of chains 4r to 4r + 3.
set chain_count 16
set base [expr {[llength $core] / $chain_count}]
set extra [expr {[llength $core] % $chain_count}]
set sizes [lmap index [lsearch -all [lrepeat $chain_count x] x] { expr {$base + ($index < $extra ? 1 : 0)} }]
set start 0
for {set row 0} {$row < 4} {incr row} {
  set band_size [tcl::mathop::+ {*}[lrange $sizes [expr {4 * $row}] [expr {4 * $row + 3}]]]
  set band [lsort -integer -index 0 [lrange $core $start [expr {$start + $band_size - 1}]]]
  incr start $band_size
  set offset 0
  for {set column 0} {$column < 4} {incr column} {
    set index [expr {4 * $row + $column}]
    set size [lindex $sizes $index]
    set tile [lindex [lsearch -index 1 -inline -integer $tiles $index] 0]
    set share [lmap flop [lrange $band $offset [expr {$offset + $size - 1}]] { lindex $flop 2 }]
    incr offset $size
    set tile_input [$tile findITerm scan_in]
    set tile_output [$tile findITerm scan_out]
    if {$tile_input eq "NULL" || $tile_output eq "NULL"} {
      utl::error FLW 74 "[$tile getName] has no scan_in or scan_out pin"
    }
    if {[$tile_input getNet] ne [scan_net scan_in\[$index\]]} {
      utl::error FLW 75 "[$tile getName]/scan_in is not on the scan_in\[$index\] port"
    }
    $tile_output disconnect
    set tile_net [odb::dbNet_create $block [$tile getName]_scan_out]
    $tile_output connect $tile_net
    drive_output scan_out\[$index\] [link_chain $tile_net $share]
    utl::info FLW 72 "scan chain $index: [$tile getName], then [llength $share] top flops"
  }
}

# MEMORY INTERFACE AND RING CHAINS
foreach {clock input output} {mem_clk scan_mem_in scan_mem_out ring_clk scan_ring_in scan_ring_out} {
  set flops [lmap flop [lsort -integer -index 0 [dict get $domains $clock]] { lindex $flop 2 }]
  drive_output $output [link_chain [scan_net $input] $flops]
  utl::info FLW 73 "scan chain $input to $output: [llength $flops] flops on $clock"
}
