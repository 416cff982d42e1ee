# Detailed route of the touch-up, in a session of its own
# Reads a touch-up round's edits (6_4_edits.odb or 6_5_edits.odb: touched nets without wires, every net with
# guides). The router computes access points only for the pins that it has to reach;
# when it later rips up a kept net beside a violation whose pin has none, it stops with
# DRT-1231 (seventh pass: u_sort/tag_q12[10] D, third pass). touchup_route.sh then
# names that pin in the round's reroute file (6_4_reroute.txt) and starts this session again, which clears the
# wires of the nets of each named pin's cell and of the cells beside it, so that the
# router routes them, in the guides they had.
source flow/common/flow.tcl
source flow/falcon_sbc/touchup_round.tcl
read_db $build/${touchup_stage}_edits.odb
set block [ord::get_db_block]
set cleared 0
if {[file exists $build/${touchup_stage}_reroute.txt]} {
  set handle [open $build/${touchup_stage}_reroute.txt]
  foreach pin [split [string trim [read $handle]] \n] {
    # The router prints the name as the database holds it (brackets escaped); the
    # plain form is tried as well.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 187 "touch-up route: no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 187 "touch-up route: no net on the pin $pin"
    }
    # The pin's access may be blocked by a kept wire beside it, so the nets of every
    # cell within a micron of the pin's cell lose their wires too.
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set nets [dict create]
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      if {[[$other getMaster] isBlock]} continue
      foreach term [$other getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::info FLW 188 "touch-up route: [dict size $nets] nets of the cells around $pin cleared (pin without access point)"
  }
  close $handle
}
utl::info FLW 189 "touch-up route: wires of $cleared kept nets cleared after earlier attempts"
# The router takes its layers from set_routing_layers, as in the route stage.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
detailed_route -output_drc $build/reports/${touchup_stage}_touchup_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set handle [open $build/reports/${touchup_stage}_touchup_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 143 "touch-up route: $violations violations left"
save_stage ${touchup_stage}_touchup
