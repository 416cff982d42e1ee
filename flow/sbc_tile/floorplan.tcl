source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

# NETLIST
read_kit_lefs
read_kit_liberty SS
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func
write_summary $build/reports/synth_cells.txt [cell_summary]

# SCAN FLOPS
# The swap comes before the core is sized, so that the utilization counts the scan flops.
set swapped [scan_swap scan_en]
utl::info FLW 20 "$swapped flops swapped to scan flops"

# CORE
# Width on a grid of 8 sites (0.432 um, also a whole number of M4 and M5 pitches)
# and height in whole row pairs, so that both outer rails are on one net.
set area [dict get [cell_summary] area]
set core_width [expr {sqrt($area / $core_utilization / $core_aspect)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_width * $core_aspect / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
utl::info FLW 21 [format "core %.3f x %.3f um for %.1f um2 of cells, %.1f%%" \
  $core_width $core_height $area [expr {100.0 * $area / $core_width / $core_height}]]

# PINS
source flow/sbc_tile/pins.tcl

# TAPS
set tap TAPCELL_ASAP7_75t_[lindex $flavours 0]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

# POWER
source flow/sbc_tile/power.tcl
check_supplies

save_stage 2_floorplan
