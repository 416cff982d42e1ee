source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/falcon_sbc/views.tcl

# NETLIST
read_kit_lefs
read_top_lefs
read_kit_liberty SS
read_top_liberty SS
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func
set_dont_use $dont_use

# SCAN FLOPS
# Flops become their scan twins before placement, so that placed timing and area include
# the scan multiplexer. The chains are stitched once the flops are placed.
puts "FLOORPLAN scan flops [scan_swap scan_en]"

# BLOCK SIZES
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

lassign [master_size sbc_tile] tile_width tile_height
lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height

# DIE SIZE
# The die is the tile array plus the macro columns and the strips beside them. A strip's
# cell area from synthesis, a third more for buffers and repair, at 50% utilization, needs
# 7 um (west), 15 um (east) and 1 um (south) along the array. The wider strips leave room
# for the pin escape of the five SRAMs and the register files (520 and 200 pins each) and
# for the ports.
set west_strip 24.0                ;# job register, fill, staging output register: 1,090 um2
set east_strip 30.0                ;# sort, stack control, pop response: 2,200 um2
set south_strip 24.0               ;# ring, counters, reset synchronizers: 390 um2
set north_strip $channel

# Macros stand on a grid of 0.432 um across (sites and M3/M5 tracks) and 2.16 um up (rows
# and M4 tracks), so they sit on the row grid and their pins on the top's tracks. The
# channels come out just under 12 um.
set x_grid 0.432
set y_grid 2.16
set column_pitch [snap_down [expr {$tile_width + $channel}] $x_grid]
set row_pitch [snap_down [expr {$tile_height + $channel}] $y_grid]
set array_width [expr {3 * $column_pitch + $tile_width}]
set array_height [expr {3 * $row_pitch + $tile_height}]

set width [expr {2 * $core_margin + $sram_width + $west_strip + $array_width + $east_strip + $regfile_width}]
set height [expr {2 * $core_margin + $south_strip + $array_height + $north_strip}]
set side [snap_up [expr {max($width, $height)}] $y_grid]

# A square die leaves spare height to the south strip, or spare width to the east strip.
set south_strip [expr {$south_strip + $side - $height}]
set east_strip [expr {$east_strip + $side - $width}]
puts [format "FLOORPLAN die %.3f um square, array %.3f x %.3f um, column pitch %.3f, row pitch %.3f" \
  $side $array_width $array_height $column_pitch $row_pitch]
puts [format "FLOORPLAN strips west %.2f east %.2f south %.2f north %.2f um" \
  $west_strip $east_strip $south_strip $north_strip]

set core_top [expr {$side - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source $kit_dir/openRoad/make_tracks.tcl
setup_parasitics
top_wire_estimates

# TILE ARRAY
# Tile i computes subtriangle i. Rows of four are stacked from the south, each row on
# its own root clock gate.
set block [ord::get_db_block]
set array_x [snap_up [expr {$core_margin + $sram_width + $west_strip}] $x_grid]
set array_y [snap_up [expr {$core_margin + $south_strip}] $y_grid]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbc_tile"} continue
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$array_y + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  lappend tiles $inst
}
if {[llength $tiles] != 16} {
  error "found [llength $tiles] tiles, expected 16"
}

# STAGING SRAMS
# Plane p is read by every tile, so the five SRAMs are spread over the array's height,
# mirrored so their pins face the staging output register in the west strip.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]]
if {[llength $srams] != 5} {
  error "found [llength $srams] staging SRAMs, expected 5"
}
set sram_pitch [expr {($array_height - $sram_height) / 4}]
foreach inst $srams index {0 1 2 3 4} {
  set y [snap_down [expr {$array_y + $index * $sram_pitch}] $y_grid]
  place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation MY -exact
}

# STACK REGISTER FILES
# The register files stand flush with the east edge, centred on the array, pins facing west.
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]} }]]
if {[llength $regfiles] != 5} {
  error "found [llength $regfiles] register files, expected 5"
}
set regfile_gap [expr {2 * $macro_halo}]
set stack_height [expr {5 * $regfile_height + 4 * $regfile_gap}]
set stack_y [expr {$array_y + ($array_height - $stack_height) / 2}]
set regfile_x [expr {$core_margin + [snap_down [expr {$core_top - $regfile_width - $core_margin}] 0.054]}]
foreach inst $regfiles index {0 1 2 3 4} {
  set y [snap_down [expr {$stack_y + $index * ($regfile_height + $regfile_gap)}] $y_grid]
  place_macro -macro_name [$inst getName] -location [list $regfile_x $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# UNIT REGIONS
# Each unit is held to its strip, following the data from west to east. Without them the
# placer spreads the staging register and the sort over the whole die to meet the tile
# pins halfway. They serve global placement only and are removed after it. A unit's copy
# of the core reset (reset_UNIT) and the tile rows' copies are registers of the top
# itself and join the region of the logic they reset; left free, the placer put the
# stack's copy in the south strip, 300 um from the stack.
proc unit_region {name units boxes {registers {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set owner [lindex [split [$inst getName] /] 0]
    set copy [lmap pattern $registers { expr {[string match "$pattern\$*" $owner] ? 1 : [continue]} }]
    if {($owner in $units || [llength $copy]) && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "FLOORPLAN region $name: $members cells of $units"
}

# Region boxes stay clear of the macros and their halos.
set array_right [expr {$array_x + $array_width}]
set south_top [expr {$array_y - $macro_halo}]
set west_left [expr {$core_margin + $sram_width + $macro_halo}]
set west_right [expr {$array_x - $tile_keepout_west}]
set east_left [expr {$array_right + $macro_halo}]
set east_right [expr {$regfile_x - $regfile_keepout}]
set stack_bottom [expr {[ord::dbu_to_microns [[[lindex $regfiles 0] getBBox] yMin]] - $macro_halo}]
set stack_top [expr {[ord::dbu_to_microns [[[lindex $regfiles end] getBBox] yMax]] + $macro_halo}]
unit_region west {u_job_in u_fill u_dist} \
  [list [list $west_left $south_top $west_right $core_top]] \
  {reset_job_in reset_fill reset_dist reset_tile_row*}
unit_region east {u_sort u_stack} [list \
  [list $east_left $south_top $east_right $core_top] \
  [list $east_right $south_top $core_top $stack_bottom] \
  [list $east_right $stack_top $core_top $core_top]] \
  {reset_sort reset_stack}
unit_region south {u_ring u_counters u_core_reset_sync u_ring_reset_sync} \
  [list [list $core_margin $core_margin $core_top $south_top]] \
  {reset_counters}

# ROWS AND KEEP-OUTS
# The channels keep their rows for the repeaters and clock buffers of the wires that
# cross the array. Rows are cut flush with every macro and then carved away where a
# macro's pins need room to escape: the full height of each tile's west edge, the
# middle third of its east edge, which has all 15 outputs, and the register files'
# west edge with its 212 pins on every third M4 track.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_width

proc carve_rows {x0 y0 x1 y1} {
  global row_min_width
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set min_width [ord::microns_to_dbu $row_min_width]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    set west_sites [expr {max(0, ($x0 - $row_x) / $spacing)}]
    set east_x [expr {$row_x + (($x1 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites * $spacing >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_x > $row_x && $east_sites * $spacing >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
    ord::dbu_to_microns $value
  }] x0 y0 x1 y1
  switch $master {
    sbc_tile {
      set third [expr {($y1 - $y0) / 3}]
      carve_rows [expr {$x0 - $tile_keepout_west}] $y0 $x0 $y1
      carve_rows $x1 [expr {$y0 + $third}] [expr {$x1 + $tile_keepout_east}] [expr {$y1 - $third}]
    }
    fakeregfile_128x64 {
      carve_rows [expr {$x0 - $regfile_keepout}] [expr {$y0 - $macro_halo}] $x1 [expr {$y1 + $macro_halo}]
      # The global placer does not see rows. Without a blockage it put 690 um2 of the sort
      # into this keep-out, and the detailed placer packed those cells against its edge,
      # where the route of the fourth pass left 40,000 violations.
      create_blockage -region [list [expr {$x0 - $regfile_keepout}] [expr {$y0 - $macro_halo}] $x0 [expr {$y1 + $macro_halo}]]
    }
    default {
      carve_rows [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
source flow/falcon_sbc/pins.tcl

save_stage 2_floorplan
