# Standard-cell area as a percentage of each bin of a window of a placed database.
# DATABASE, WINDOW (x0 y0 x1 y1 in um) and BIN (width height in um) come from the
# environment; rows are printed from the north.
read_db $::env(DATABASE)
lassign $::env(WINDOW) x0 y0 x1 y1
lassign $::env(BIN) bin_width bin_height
set columns [expr {int(round(($x1 - $x0) / $bin_width))}]
set rows [expr {int(round(($y1 - $y0) / $bin_height))}]

set area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
  set key [list [expr {int(($x - $x0) / $bin_width)}] [expr {int(($y - $y0) / $bin_height)}]]
  set cell [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell}]
}

set bin_area [expr {$bin_width * $bin_height}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "y %6.1f |" [expr {$y0 + $row * $bin_height}]]
  for {set column 0} {$column < $columns} {incr column} {
    set used [expr {[dict exists $area [list $column $row]] ? [dict get $area [list $column $row]] : 0.0}]
    append line [format " %4.0f" [expr {100.0 * $used / $bin_area}]]
  }
  puts $line
}
set line "x        |"
for {set column 0} {$column < $columns} {incr column} {
  append line [format " %4.0f" [expr {$x0 + $column * $bin_width}]]
}
puts $line
