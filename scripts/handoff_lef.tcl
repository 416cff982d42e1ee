set work $::env(WORK)
foreach lef $::env(LEFS) {
  read_lef $lef
}

# Outline, pins and blockages of each block, and the top's pins for the comparison with
# the netlist and the timing model
set db [ord::get_db]
foreach name {falcon_sbc sbc_tile} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no macro $name in the LEF"
  }
  set layers {}
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    lappend signals "[$mterm getName] [string tolower [$mterm getIoType]]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts [format "%s: %s %.3f x %.3f um, %d signal pins (%s), obstructions on %s" $name [$master getType] \
    $width $height [llength $signals] $layers [join $obstructions " "]]
  if {[llength $signals] == 0 || $width <= 0 || $height <= 0} {
    error "$name has no signal pins or no outline"
  }
  if {$name eq "falcon_sbc"} {
    set handle [open $work/ports_lef.txt w]
    puts $handle [join [lsort $signals] "\n"]
    close $handle
    set handle [open $work/outline.txt w]
    puts $handle "$width $height"
    close $handle
  }
}
