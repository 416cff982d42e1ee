source flow/common/flow.tcl
source flow/falcon_sbc/views.tcl
source flow/falcon_sbc/rails.tcl
open_top_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL AND TOP GRID
# The parent's M8 straps land on the M7 straps, which are the block's supply pins. M7
# is at its widest (0.544 um) on a 5.4 um pitch because the tiles' current also comes down
# through it.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.736 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at the tool's default pitch break the deck's 45 nm cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# TILES
# The tile's supply pins are its own M5 straps, reached from the M6 straps above them.
define_pdn_grid -name tile -macro -cells sbc_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M6}

# MACRO GRIDS
# The rows stop at macro_halo from each macro. The macro grids' halo is 0.3 um less, so
# that the top grid's M5 straps reach over the rail of the first row beside a macro: with
# both halos equal, pdngen stopped the straps a few nanometres short of that rail, which
# then had no via up along the macro's side, and its cells drew their current along the
# rail from the first strap past the macro (eighth pass: the drop's 74 worst points, 2.13%
# of VDD, on the rail above a staging SRAM; eight such rails in all, beside the staging
# SRAMs and the register files).
set grid_halo [expr {$macro_halo - 0.3}]

# STAGING SRAMS
# The SRAM rails are on M4, so M5 straps cross the macro to take them up to M6.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# STACK REGISTER FILES
# Reading and writing every cycle, each register file draws about 6 mW, twice a staging
# SRAM. The column gets M5 straps at twice the density, full-width M6 straps of its own,
# and a second pair of top M7 straps between the regular ones.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [lrepeat 4 $grid_halo] -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.4
add_pdn_stripe -grid regfile -layer M6 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 1.2
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}

set regfile_left [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [ord::dbu_to_microns [[$inst getBBox] xMin]] : [continue]}
}]]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set half_pitch_offset [expr {1.0 + 2.7}]
set column_offset [expr {$half_pitch_offset + 5.4 * ceil(($regfile_left - $core_left - $half_pitch_offset) / 5.4)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.736 -pitch 5.4 \
  -offset $column_offset -number_of_straps 1

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Every stretch of a row's rails lies within 8 um of a via from M2 up (rails.tcl); the
# M5 straps' 5.4 um pitch gives 2.7 um at most.
set gaps [rail_gaps 8.0]
foreach gap [lrange $gaps 0 9] {
  lassign $gap row y x0 x1
  utl::warn FLW 198 [format "%s: rail at y = %.3f um has no via from M2 up between x = %.3f and %.3f um" \
    [$row getName] [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
if {[llength $gaps]} {
  utl::error FLW 198 "[llength $gaps] rail stretches farther than 8 um from a via from M2 up"
}

# SUPPLY SOURCES
# The parent's M8 straps run east to west on a 40 um pitch for each net, VDD at 20 um
# and VSS at 40 um from the south edge, and feed every M7 strap of their net that they
# cross. Those crossings are the sources for the drop analysis.
set block [ord::get_db_block]
set die [$block getDieArea]
set handle [open $build/power_sources.toml w]
puts $handle "# Written by flow/falcon_sbc/power.tcl from the grid of the top. Do not edit."
puts $handle "\[power\]"
foreach {net first} {VDD 20.0 VSS 40.0} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set points {}
  for {set y $first} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + 40.0}]} {
    foreach x [lsort -real -unique $columns] {
      lappend points [format {["M7", %.3f, %.1f]} $x $y]
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 90 "$net: [llength $points] sources on [llength [lsort -unique $columns]] M7 straps"
}
close $handle

save_stage 3_power
