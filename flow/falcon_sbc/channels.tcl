# CHANNEL BLOCKAGES
# Hard blockages cover the channels between tiles, found from the placed tiles. They are
# added only after global placement, because the global placer charges their whole area
# to every unit region and then diverges (GPL-0305). Until then the channels have no rows.
set tile_boxes [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "sbc_tile" ? [$inst getBBox] : [continue]}
}]
set lefts [lsort -integer -unique [lmap box $tile_boxes { $box xMin }]]
set rights [lsort -integer -unique [lmap box $tile_boxes { $box xMax }]]
set bottoms [lsort -integer -unique [lmap box $tile_boxes { $box yMin }]]
set tops [lsort -integer -unique [lmap box $tile_boxes { $box yMax }]]
set array_box [lmap value [list [lindex $lefts 0] [lindex $bottoms 0] [lindex $rights end] [lindex $tops end]] {
  ord::dbu_to_microns $value
}]
lassign $array_box array_left array_bottom array_right array_top
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  create_blockage -region [list [ord::dbu_to_microns $right] $array_bottom [ord::dbu_to_microns $left] $array_top]
}
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
  create_blockage -region [list $array_left [ord::dbu_to_microns $top] $array_right [ord::dbu_to_microns $bottom]]
}
