source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/clock.tcl
source flow/falcon_sbc/array.tcl
open_top_corners 4_place
estimate_parasitics -placement

set block [ord::get_db_block]
ring_setup
set ring_step [ord::microns_to_dbu $clock_ring_step]
set cluster_span [ord::microns_to_dbu $clock_cluster_span]

# CORE TREE
# The tiles hang on an H-tree with the same wire and the same cells to every tile. A
# root buffer in the channel between tile rows 1 and 2, at the middle of the array's
# columns, drives the row gates, which stand in pairs in the channels between rows 0 and
# 1 and between rows 2 and 3. Each gate and a driver beside it feed a west and an east
# branch buffer, and each branch two final buffers, one beside each tile's clock pin just
# clear of its keep-out. The root hangs on the spine like any other entry; a feed chain
# and a buffer level between root and gates, tried first, put the tile pins at 442 to
# 511 ps at SS. Returns the root's input pin.
proc core_tree {row_gates} {
  global tile_clock_buffer tile_keepout_west
  set margin [ord::microns_to_dbu 0.6]
  set width [[[ord::get_db] findMaster $tile_clock_buffer] getWidth]
  set keepout [ord::microns_to_dbu $tile_keepout_west]

  set finals {}
  set bottoms {}
  set tops {}
  foreach {gate tiles} $row_gates {
    foreach pin $tiles {
      set tile [$pin getInst]
      set box [$tile getBBox]
      lassign [iterm_xy $pin] pin_x pin_y
      dict set finals $pin [list [expr {[$box xMin] - $keepout - $width - $margin}] $pin_y]
      regexp {u_tile_(\d+)$} [$tile getName] -> index
      dict set bottoms [expr {$index / 4}] [$box yMin]
      dict set tops [expr {$index / 4}] [$box yMax]
    }
  }
  set channel_y(01) [expr {([dict get $tops 0] + [dict get $bottoms 1]) / 2}]
  set channel_y(12) [expr {([dict get $tops 1] + [dict get $bottoms 2]) / 2}]
  set channel_y(23) [expr {([dict get $tops 2] + [dict get $bottoms 3]) / 2}]

  set xs [lsort -integer -unique [lmap {pin point} $finals { lindex $point 0 }]]
  set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
  set middle_x [expr {($west_x + $east_x) / 2}]

  set root [new_buffer clock_core_root $tile_clock_buffer $middle_x $channel_y(12)]
  set root_net [new_clock_net clock_core_root]
  [$root findITerm Y] connect $root_net

  foreach {gate tiles} $row_gates {
    regexp {u_tile_(\d+)$} [[[lindex $tiles 0] getInst] getName] -> index
    set row [expr {$index / 4}]
    set pair [lindex {01 01 23 23} $row]
    set side [expr {$row % 2 ? 1 : -1}]
    set gate_x [expr {$middle_x + $side * 2 * $width}]
    $gate setLocation $gate_x $channel_y($pair)
    move_iterm [$gate findITerm CLK] $root_net
    set driver [new_buffer clock_row_$row $tile_clock_buffer $gate_x $channel_y($pair)]
    [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
    set row_net [new_clock_net clock_row_$row]
    [$driver findITerm Y] connect $row_net
    foreach branch {west east} branch_x [list $west_x $east_x] {
      set buffer [new_buffer clock_branch_${row}_$branch $tile_clock_buffer $branch_x $channel_y($pair)]
      [$buffer findITerm A] connect $row_net
      set branch_net [new_clock_net clock_branch_${row}_$branch]
      [$buffer findITerm Y] connect $branch_net
      foreach pin $tiles {
        lassign [dict get $finals $pin] final_x final_y
        if {($branch eq "west") != ($final_x < $middle_x)} continue
        set tile [[$pin getInst] getName]
        set final [new_buffer clock_tile_$tile $tile_clock_buffer $final_x $final_y]
        [$final findITerm A] connect $branch_net
        set net [new_clock_net clock_tile_$tile]
        [$final findITerm Y] connect $net
        move_iterm $pin $net
      }
    }
    utl::info FLW 104 "[$gate getName]: row $row, [llength $tiles] tiles"
  }

  return [$root findITerm A]
}

# SINK GROUPS
# Below each clock port: gates that drive registers get a tree of their own and stand at
# the centre of their registers; gates of a single macro stand at its clock pin; the row
# gates of the tiles join the core tree. Registers on the port net are gathered in
# clusters along the ring, each with a root buffer at its centre, except the port
# registers, which form one cluster for each die edge so that their skew is one tree's.
set tree_nets {}
set detached {}
set port_edges [port_registers]
set row_gates {}
foreach clock {clk mem_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set port_registers($clock) {}
  set spine_sinks {}
  foreach iterm [clock_loads $port_net] {
    set inst [$iterm getInst]
    switch [sink_kind $iterm] {
      register {
        lappend port_registers($clock) $iterm
      }
      gate {
        set gated_net [[$inst findITerm GCLK] getNet]
        set loads [clock_loads $gated_net]
        set registers [lmap load $loads { expr {[sink_kind $load] eq "register" ? $load : [continue]} }]
        set macros [lmap load $loads { expr {[sink_kind $load] eq "macro" ? $load : [continue]} }]
        set tiles [lmap load $loads { expr {[sink_kind $load] eq "tile" ? $load : [continue]} }]
        if {[llength $tiles]} {
          lappend row_gates $inst $tiles
          continue
        } elseif {[llength $registers]} {
          $inst setLocation {*}[centroid $registers]
          lappend tree_nets $gated_net
          foreach load $macros {
            lappend detached $load $gated_net
            $load disconnect
          }
        } else {
          $inst setLocation {*}[centroid $macros]
        }
        lappend spine_sinks $iterm
      }
      default {
        utl::error FLW 102 "[pin_name $iterm] is on the $clock port net"
      }
    }
  }
  if {$clock eq "clk"} {
    lappend spine_sinks [core_tree $row_gates]
  }
  set gate_sinks($clock) $spine_sinks
}

# GATE ENABLES
# A gate that moved takes along the cells that serve only its enable, up to and including
# the register that launches it, so the enable's wire is not the one that starts at the
# gate's early clock.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set moved [follow_enable $inst]
    if {$moved > 0} {
      utl::info FLW 106 "[$inst getName]: $moved enable cells moved beside it"
    }
  }
}

# CLUSTERS AND SPINE
# Registers are gathered only now, after the enable registers have moved to their gates:
# gathered before, they pulled their cluster's tree across the die.
foreach clock {clk mem_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set bpin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set entry_position [ring_position [$bpin_box xMin] [$bpin_box yMin]]
  set spine_sinks $gate_sinks($clock)
  set clusters [dict create]
  foreach iterm $port_registers($clock) {
    set name [[$iterm getInst] getName]
    if {[dict exists $port_edges $name]} {
      set bin port_[dict get $port_edges $name]
    } else {
      set bin [expr {[ring_position {*}[iterm_xy $iterm]] / $cluster_span}]
    }
    dict lappend clusters $bin $iterm
  }

  dict for {bin registers} $clusters {
    set name clock_cluster_${clock}_$bin
    set root [new_buffer $name $clock_buffer {*}[centroid $registers]]
    set net [new_clock_net $name]
    [$root findITerm Y] connect $net
    foreach iterm $registers {
      move_iterm $iterm $net
    }
    [$root findITerm A] connect $port_net
    lappend tree_nets $net
    lappend spine_sinks [$root findITerm A]
  }

  # CLOCK ENTRY AND SPINE
  # A buffer at the port drives repeaters around the ring, and every gate and cluster
  # root hangs on the nearest of them.
  set entry [new_buffer clock_entry_$clock $clock_entry_buffer {*}[ring_point $entry_position]]
  set spine [new_clock_net clock_spine_$clock]
  [$entry findITerm Y] connect $spine
  foreach iterm $spine_sinks {
    move_iterm $iterm $spine
  }
  [$entry findITerm A] connect $port_net
  set count [ring_tree clock_spine_$clock $spine $entry_position [clock_loads $spine] $ring_step $clock_ring_buffer]
  utl::info FLW 103 "$clock: [llength $spine_sinks] gates and cluster roots on a spine of $count repeaters"
}

# LEAF TREES
# The tree builder sees only the nets of the clusters and gates, so the ring, the tile
# clocks and the padding stay as built here. Its repair of long clock wires is left off,
# because it would cut the tile wires with buffers that have no place over the tiles.
# Leaf clusters are kept small: with the builder's own choice (20 registers and 50 um,
# then merged by the buffers' capacitance limit) the dist unit's offset gate drove 37
# leaves of about 35 registers along a 244 um strip, whose clock pins read 168 ps of
# slew at TT on the ninth pass against 60 ps.
set leaf_cluster_size 12
set leaf_cluster_diameter 20                  ;# um
lappend tree_nets [[$block findBTerm ring_clk] getNet]
move_off_tiles
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list $clock_tree_buffers -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster_size \
  -sink_clustering_max_diameter $leaf_cluster_diameter -dont_use_dummy_load

# A macro clock pin that shared its gate with registers joins the leaf net nearest to it,
# so it is clocked with those registers.
foreach {iterm net} $detached {
  lassign [iterm_xy $iterm] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf [tree_leaves $net] {
    lassign $leaf leaf_net leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_net
  }]] 0 1]
  $iterm connect $nearest
}
set_propagated_clock [all_clocks]
move_off_tiles
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# FAR LEAF REGISTERS
# The builder's clusters overrun their diameter. On the thirteenth pass 26 of 511 leaf nets
# had a register more than 40 um from their buffer: one leaf of the job unit's pipeline gate
# reached from y 82 to 400 um, and its slew made that pass's worst setup launch and hold
# capture. A register farther than the reach below from its leaf buffer moves to the
# nearest leaf of the same tree, measured to that leaf's buffer.
set leaf_reach [ord::microns_to_dbu 30]
set moved_registers 0
set worst_left 0
foreach net $tree_nets {
  set leaves [tree_leaves $net]
  if {[llength $leaves] < 2} continue
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    foreach iterm [clock_loads $leaf_net] {
      lassign [iterm_xy $iterm] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $leaf_reach} continue
      set nearest [lindex [lsort -integer -index 0 [lmap other $leaves {
        lassign $other other_net other_x other_y
        list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other_net
      }]] 0]
      lassign $nearest distance nearest_net
      if {$nearest_net ne $leaf_net} {
        move_iterm $iterm $nearest_net
        incr moved_registers
      }
      set worst_left [expr {max($worst_left, $distance)}]
    }
  }
}
utl::info FLW 207 [format "%d registers moved to a nearer leaf of their tree; the farthest register beyond %.0f um of its own leaf buffer is now %.1f um from its nearest" \
  $moved_registers [ord::dbu_to_microns $leaf_reach] [ord::dbu_to_microns $worst_left]]
estimate_parasitics -placement

# SLOW TREE NETS
# The builder's upper levels drive their buffers over long wires. On the thirteenth pass
# a BUFx12f of the stack's tree at y 182 um drove eight leaf buffers up to 129 um away,
# 139 ps at SS on placement wires and 288 ps routed, and the stack's pop response
# registers behind it came 88 ps after the mean, which failed port register skew. A net
# of a built tree whose loads read over the threshold has its driver sized up, and at
# the largest size its loads are split in two halves across their longer side: the
# driver moves to the centre of the nearer half and a copy of it, driven from its own
# input, stands at the centre of the other, so every load keeps its depth in the tree.
# The root net of a tree is sized only, since a copy of a gate or a cluster root would
# be an entry that the balance does not know. Placement wires read low on these nets,
# so the threshold sits under the 75 ps of the later stages.
set tree_slew_threshold 60.0                  ;# ps at SS, placement wires
set tree_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set tree_roots [dict create]
foreach net $tree_nets {
  dict set tree_roots [$net getName] 1
}
set split_count 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set sized 0
  set split 0
  set slow_nets 0
  sta::worst_slack_cmd max
  foreach root $tree_nets {
    foreach net [tree_nets_below $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} continue
      set loads [clock_loads $net]
      set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $loads { get_property [get_pins [pin_name $iterm]] slew_max }]]
      if {$worst <= $tree_slew_threshold} continue
      incr slow_nets
      set size [lsearch -exact $tree_sizes $master]
      if {$size >= 0 && $size < [llength $tree_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $tree_sizes [expr {$size + 1}]]]
        incr sized
        continue
      }
      if {[dict exists $tree_roots [$net getName]] || [llength $loads] < 2} continue
      lassign [split_groups $loads [expr {([llength $loads] + 1) / 2}]] first second
      lassign [iterm_xy $driver] x y
      lassign [centroid $first] x1 y1
      lassign [centroid $second] x2 y2
      if {abs($x2 - $x) + abs($y2 - $y) < abs($x1 - $x) + abs($y1 - $y)} {
        lassign [list $first $second] second first
        lassign [list $x1 $y1 $x2 $y2] x2 y2 x1 y1
      }
      $inst setLocation [expr {int($x1)}] [expr {int($y1)}]
      set name clock_split_$split_count
      incr split_count
      set copy [new_buffer $name $master $x2 $y2]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [new_clock_net $name]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $second {
        move_iterm $iterm $copy_net
      }
      incr split
    }
  }
  utl::info FLW 208 [format "tree slew pass %d: %d nets over %.0f ps at SS, %d drivers sized up, %d nets split" \
    $pass $slow_nets $tree_slew_threshold $sized $split]
  if {$sized == 0 && $split == 0} break
  move_off_tiles
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}

# BALANCE
# Every cluster, gate and tile is delayed to the latest of them. Padding is counted at the
# slow and fast corners together, because a balance at the slow corner alone left tile
# column 0 early at the fast corner, short of hold on its offset inputs.
proc clock_edit_begin {} {}
proc clock_edit_end {} {
  global max_displacement
  move_off_tiles
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}
set insertion [dict create SS [lindex [tile_insertion $tile_lib(slow)] 0] FF [lindex [tile_insertion $tile_lib(fast)] 0]]
balance_clocks $build/reports/5_balance.rpt $insertion

# TIMING REPAIR
# The constraints are read again now that the tree exists, so the port budgets count from
# the registers' mean arrival. The gates that moved to their registers have long enable
# wires, which repair buffers first, their scan enables too.
global_connect
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners 5_1_tree SS FF
save_stage 5_1_tree
repair_all_nets -max_wire_length $max_wire_length
# Gate cloning is left off from here on: it cloned cluster roots of the clock tree and
# took the clones across the die to a far load.
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_gate_cloning
# Hold repair stops with an error when it reaches its buffer limit. The stage then goes on
# with what was repaired, and the log and the stage report show the misses left.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70} message]} {
  utl::warn FLW 108 "hold repair stopped: $message"
}
move_off_tiles
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_macros
check_supplies

estimate_parasitics -placement
clock_report $build/reports/5_clock.rpt [list SS $tile_lib(slow) FF $tile_lib(fast)]
report_corners 5_cts SS FF
write_stage_summary 5_cts SS FF
save_stage 5_cts
