source flow/common/flow.tcl
source flow/common/checks.tcl
source flow/falcon_sbc/views.tcl
open_top_stage 3_power

# FLOORPLAN CHECKS
check_macros
check_supplies 0

# GLOBAL PLACEMENT
# A first pass without the pins pulls each unit towards its macros and tiles, and the
# pins are then placed against it. Timing-driven placement is left off: with the unit
# regions it diverged (HPWL 4.8e6 um, worst slack -24.7 ns), and repair follows anyway.
global_placement -skip_io -density $place_density -pad_left $place_padding -pad_right $place_padding
source flow/falcon_sbc/pins.tcl
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
set block [ord::get_db_block]
# DIST ROW BANDS
# The dist unit's output registers of each tile row (the offsets of its four tiles, its
# copy of the coefficients and distance interval) drive that row's tiles. The placer
# sets them between their five staging memories and their tiles: on the ninth pass the
# offset registers of row 3's tiles lay at y 69 to 396 um (mean 273 um, the row's centre
# at 377 um), so a broadcast ran up to 150 um along the crowded west strip before it
# crossed the array (-142.6 ps at SS into u_tile_15), while the staging reads into those
# registers had 246 ps of slack. Each row's registers, with the inverters and buffers
# on their outputs, are moved into the strip beside their row, keeping their order in y
# and their x; the detailed placer legalizes them. (Placement regions for them made the
# global placer diverge, GPL-0305, with the bands inside the west region and beside it.)
proc dist_register_row {name} {
  if {[regexp {^u_dist/tile_offset\\?\[(\d+)\\?\]} $name -> index]} {
    return [expr {$index / 320}]
  } elseif {[regexp {^u_dist/tile_coef\\?\[(\d+)\\?\]} $name -> index]} {
    return [expr {$index / 256}]
  } elseif {[regexp {^u_dist/tile_(?:tmin|tmax)\\?\[(\d+)\\?\]} $name -> index]} {
    return [expr {$index / 32}]
  }
  return ""
}
proc output_chain {inst} {
  set chain {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
      lappend chain $next {*}[output_chain $next]
    }
  }
  return $chain
}
set tile_rows {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict lappend tile_rows [expr {$index / 4}] [$box yMin] [$box yMax]
  }
}
set band_registers {}
foreach inst [$block getInsts] {
  set row [dist_register_row [$inst getName]]
  if {$row ne ""} {
    dict lappend band_registers $row $inst
  }
}
dict for {row registers} $band_registers {
  set edges [dict get $tile_rows $row]
  set band_y0 [tcl::mathfunc::min {*}$edges]
  set band_y1 [expr {[tcl::mathfunc::max {*}$edges] - [[[lindex $registers 0] getBBox] getDY]}]
  set ys [lmap inst $registers { [$inst getBBox] yMin }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set span [expr {max(1, $high - $low)}]
  set moved 0
  foreach inst $registers y $ys {
    set new_y [expr {$band_y0 + int(double($y - $low) / $span * ($band_y1 - $band_y0))}]
    foreach cell [concat $inst [output_chain $inst]] {
      $cell setLocation [[$cell getBBox] xMin] $new_y
      incr moved
    }
  }
  utl::info FLW 202 [format "dist row %d: %d registers from y %.1f-%.1f um to %.1f-%.1f um, %d cells moved" \
    $row [llength $registers] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
    [ord::dbu_to_microns $band_y0] [ord::dbu_to_microns $band_y1] $moved]
}

source flow/falcon_sbc/chains.tcl

# The unit regions serve global placement only. The detailed placer treats them as fences
# that port buffers and repair buffers may not enter, so they go now that every unit lies
# in its strip.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CELLS OVER THE REGISTER FILES
# The placer leaves about 3,500 cells of the sort and the stack on the register files and
# their keep-out, and the detailed placer moved them into the nearest rows, west of the
# keep-out, at up to 88% of those rows, where the fifth pass's route failed. They are
# stepped back over the 14 um west of the keep-out first, which the strip holds at about
# 40% of its rows.
set spread_depth 14
set regfile_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getBBox] : [continue]}
}]
set keepout_x [expr {[tcl::mathfunc::min {*}[lmap box $regfile_boxes { $box xMin }]] - [ord::microns_to_dbu $regfile_keepout]}]
set stack_y0 [expr {[tcl::mathfunc::min {*}[lmap box $regfile_boxes { $box yMin }]] - [ord::microns_to_dbu $macro_halo]}]
set stack_y1 [expr {[tcl::mathfunc::max {*}[lmap box $regfile_boxes { $box yMax }]] + [ord::microns_to_dbu $macro_halo]}]
set stepped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMax] <= $stack_y0 || [$box yMin] >= $stack_y1} continue
  set step [ord::microns_to_dbu [expr {1 + $stepped % $spread_depth}]]
  $inst setLocation [expr {$keepout_x - [$box getDX] - $step}] [$box yMin]
  incr stepped
}
utl::info FLW 150 "$stepped cells stepped back from the register files"

# RESET SOURCE
# The second plain stage of the core reset loads the unit and row copies in every strip,
# job_ready in the west and pop_ready at the north-east port edge, all in one cycle.
# The placer sets it beside its synchronizer in the south-west, and on the fifth pass and
# the trial of the sixth its path to pop_ready was the worst on global-route wires
# (-242.8 and -256.9 ps at SS, about 900 ps of repeated wire). It goes to the row point
# nearest the centre of its loads' box, so that its farthest load is about half as far.
# The first plain stage, which may go metastable, goes with it, so that its only load
# stays beside it.
proc nearest_row_point {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($px - $x) + abs([$box yMin] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}
# Loads are followed through the synthesized buffers and inverters, which move with the
# source; scan inputs do not count, since the chains are stitched by location after this.
proc functional_loads {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend ::reset_tree $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[functional_loads $out]
        }
      }
    } else {
      lappend loads $load
    }
  }
  return $loads
}
foreach name {core_reset_early$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 151 "reset source $name not found"
  }
  set xs {}
  set ys {}
  set ::reset_tree {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [functional_loads $iterm] {
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    utl::error FLW 152 "reset source $name has [llength $xs] loads"
  }
  set first_stage {}
  set net [[$inst findITerm D] getNet]
  while {$first_stage eq {}} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      utl::error FLW 205 "reset source $name is not driven by a flop"
    } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      lappend ::reset_tree $driver
      set net [[$driver findITerm A] getNet]
    } else {
      set first_stage $driver
    }
  }
  if {![regexp {^(S?DF|DFF)} [[$first_stage getMaster] getName]]} {
    utl::error FLW 205 "reset source $name is driven by [[$first_stage getMaster] getName], not a flop"
  }
  foreach iterm [$first_stage getITerms] {
    if {[$iterm isOutputSignal] && [llength [functional_loads $iterm]] != 1} {
      utl::error FLW 206 "first plain stage [$first_stage getName] has more than one load"
    }
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [nearest_row_point $cx $cy [[$inst getBBox] getDX]] px py
  set from [$inst getLocation]
  foreach moved [concat $inst $first_stage $::reset_tree] {
    $moved setLocation $px $py
  }
  utl::info FLW 153 [format "%s, %s and %d buffers moved from (%.1f, %.1f) to (%.1f, %.1f) um, centre of %d loads" \
    $name [$first_stage getName] [llength $::reset_tree] {*}[lmap v [concat $from $px $py] { ord::dbu_to_microns $v }] [llength $xs]]
}

# CHECKS
# Cells are not legal yet, so the grid is checked for its own connections only.
global_connect
check_constraints
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage 4_1_global
save_stage 4_1_global
