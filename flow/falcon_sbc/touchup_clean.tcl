# Last violations of a touch-up round's route, in a session of its own
# When a round's route ends with violations left, touchup_route.sh starts this session
# on the route (6_4_touchup.odb or 6_5_touchup.odb) with the router's report of them
# (reports/6_4_touchup_drc.rpt). The wires of every net that the report names, of every
# net of the cells within clean_margin of a violation and of every net whose guides pass
# within it are cleared, and the router routes them again, the rest kept. On build top11 the second round's route stopped at
# two M2 spacing violations between a wire and a pin on u_tile_4's west edge, where the
# routes of the seventh pass and of build top10 had also left one.
source flow/common/flow.tcl
source flow/falcon_sbc/touchup_round.tcl
read_db $build/${touchup_stage}_touchup.odb
set block [ord::get_db_block]
set clean_margin 2.0                          ;# um
set report $build/reports/${touchup_stage}_touchup_drc.rpt
set handle [open $report]
set text [read $handle]
close $handle
set nets [dict create]
set boxes 0
set regions {}
foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  incr boxes
  set margin [ord::microns_to_dbu $clean_margin]
  set bx0 [expr {[ord::microns_to_dbu $x0] - $margin}]
  set by0 [expr {[ord::microns_to_dbu $y0] - $margin}]
  set bx1 [expr {[ord::microns_to_dbu $x1] + $margin}]
  set by1 [expr {[ord::microns_to_dbu $y1] + $margin}]
  lappend regions [list $bx0 $by0 $bx1 $by1]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {[$b xMax] < $bx0 || [$b xMin] > $bx1 || [$b yMax] < $by0 || [$b yMin] > $by1} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
# Nets whose route guides cross a violation's surroundings: beside a block's pin edge
# there are no cells, and the wires there belong to nets that pass by.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    foreach region $regions {
      lassign $region bx0 by0 bx1 by1
      if {[$b xMax] >= $bx0 && [$b xMin] <= $bx1 && [$b yMax] >= $by0 && [$b yMin] <= $by1} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] $net
  }
}
if {$boxes == 0 || [regexp -all -line {^\s*violation type:} $text] != $boxes} {
  utl::error FLW 200 "$report: [regexp -all -line {^\s*violation type:} $text] violations, $boxes boxes read"
}
set cleared 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 200 "touch-up route: wires of $cleared nets cleared around $boxes violations"
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
detailed_route -output_drc $report -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 143 "touch-up route: $violations violations left"
save_stage ${touchup_stage}_touchup
