# PIN SIDES
set west_pins [get_ports {clk mem_clk rst_n job_* fill_*}]
set east_pins [get_ports {pop_*}]
set south_pins [get_ports {ring_* scan_* test_mode}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# The macro columns stand flush with the west and east edges and block M4 there, so the
# pins go in the gaps between the macros, with their halo kept clear.
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_64x256 fakeregfile_128x64}} continue
  set box [$inst getBBox]
  set side [expr {$master eq "fakeram7_64x256" ? "left" : "right"}]
  set low [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set high [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  lappend excluded -exclude [format "%s:%.3f-%.3f" $side $low $high]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded
