# Detailed route of the touch-up, in a session of its own
# Reads the touch-up's edits (6_4_edits.odb: touched nets without wires, every net with
# guides). The router computes access points only for the pins that it has to reach;
# when it later rips up a kept net beside a violation whose pin has none, it stops with
# DRT-1231 (seventh pass: u_sort/tag_q12[10] D, third pass). touchup_route.sh then
# names that pin in 6_4_reroute.txt and starts this session again, which clears the
# wires of each named pin's net so that the router routes it, in the guides it had.
source flow/common/flow.tcl
read_db $build/6_4_edits.odb
set block [ord::get_db_block]
set cleared 0
if {[file exists $build/6_4_reroute.txt]} {
  set handle [open $build/6_4_reroute.txt]
  foreach pin [split [string trim [read $handle]] \n] {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 187 "touch-up route: no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 187 "touch-up route: no net on the pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    utl::info FLW 188 "touch-up route: wires of [[$iterm getNet] getName] cleared (pin $pin without access point)"
  }
  close $handle
}
utl::info FLW 189 "touch-up route: $cleared kept nets cleared after earlier attempts"
# The router takes its layers from set_routing_layers, as in the route stage.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
detailed_route -output_drc $build/reports/6_4_touchup_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set handle [open $build/reports/6_4_touchup_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 143 "touch-up route: $violations violations left"
save_stage 6_4_touchup
