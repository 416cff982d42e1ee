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

# SINK GROUPS
# Below each clock port: gates that drive registers get a tree of their own and stand at
# the centre of their registers; gates of a single macro stand at its clock pin; the row
# gates of the tiles stand at the clock entry. Registers on the port net are gathered in
# clusters along the ring, each with a root buffer at its centre.
set tree_nets {}
set detached {}
set row_gates {}
foreach clock {clk mem_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set bpin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set entry_position [ring_position [$bpin_box xMin] [$bpin_box yMin]]
  set clusters [dict create]
  set spine_sinks {}
  foreach iterm [clock_loads $port_net] {
    set inst [$iterm getInst]
    switch [sink_kind $iterm] {
      register {
        set bin [expr {[ring_position {*}[iterm_xy $iterm]] / $cluster_span}]
        dict lappend clusters $bin $iterm
      }
      gate {
        set gated_net [[$inst findITerm GCLK] getNet]
        set loads [clock_loads $gated_net]
        set registers [lmap load $loads { expr {[sink_kind $load] eq "register" ? $load : [continue]} }]
        set macros [lmap load $loads { expr {[sink_kind $load] eq "macro" ? $load : [continue]} }]
        set tiles [lmap load $loads { expr {[sink_kind $load] eq "tile" ? $load : [continue]} }]
        if {[llength $tiles]} {
          set west_pin [lindex [lsort -integer -index 0 [lmap pin $tiles { list [lindex [iterm_xy $pin] 0] $pin }]] 0 1]
          $inst setLocation {*}[ring_point [ring_position {*}[iterm_xy $west_pin]]]
          lappend row_gates $inst $tiles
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

# TILE CLOCKS
# The tiles take their clock on the west edge, so each row gate stands in the west strip
# level with its row's clock pins. A driver for each tile stands beside the gate, and its
# wire runs east over the tiles in between, above their own layers. A small feed buffer
# in front of each driver keeps the gate's load fixed while padding goes in behind it.
foreach {gate tiles} $row_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach pin $tiles {
    set tile [[$pin getInst] getName]
    set driver [new_buffer clock_tile_$tile $tile_clock_buffer {*}[$gate getLocation]]
    set net [new_clock_net clock_tile_$tile]
    [$driver findITerm Y] connect $net
    move_iterm $pin $net
    set feed [new_buffer clock_feed_$tile $clock_feed_buffer {*}[$gate getLocation]]
    set net [new_clock_net clock_feed_$tile]
    [$feed findITerm Y] connect $net
    [$driver findITerm A] connect $net
    [$feed findITerm A] connect $gated_net
  }
  utl::info FLW 104 "[$gate getName]: [llength $tiles] tiles"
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

# LEAF TREES
# The tree builder sees only the nets of the clusters and gates, so the ring, the tile
# clocks and the padding stay as built here. Its repair of long clock wires is left off,
# because it would cut the tile wires with buffers that have no place over the tiles.
lappend tree_nets [[$block findBTerm ring_clk] getNet]
move_out_of_array
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list $clock_tree_buffers -root_buf $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load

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
move_out_of_array
detailed_placement
estimate_parasitics -placement

# BALANCE
# Every cluster, gate and tile is delayed to the latest of them, which is usually a tile
# because its own tree adds its insertion delay behind the pin. The balance is made at the
# slow corner only: a balance of both corners together, tried on the placement of this
# flow, raised the mean latency from 704 to 890 ps and took 7,795 hold buffers.
proc clock_edit_begin {} {}
proc clock_edit_end {} {
  move_out_of_array
  detailed_placement
  estimate_parasitics -placement
}
lassign [tile_insertion $tile_lib(slow)] insertion
balance_clocks $build/reports/5_balance.rpt $insertion

# TIMING REPAIR
# The constraints are read again now that the tree exists, so the port budgets count from
# the registers' mean arrival. The gates that moved to their registers have long enable
# wires, which repair_design buffers first.
global_connect
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
report_corners 5_1_tree SS FF
save_stage 5_1_tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -max_utilization 70
# Hold repair stops with an error when it reaches its buffer limit. The stage then goes on
# with what was repaired, and the log and the stage report show the misses left.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70} message]} {
  utl::warn FLW 108 "hold repair stopped: $message"
}
move_out_of_array
detailed_placement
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
