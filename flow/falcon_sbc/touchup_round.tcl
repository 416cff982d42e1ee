# TOUCH-UP ROUNDS
# The touch-up runs twice. Round 1 repairs on the extracted wires of the ECO stage's
# route (6_3_eco) and routes the nets that it touches again; round 2 does the same on
# round 1's route, since each reroute of a few thousand nets leaves a few nets longer
# than their repair assumed (eighth pass, build top10: setup +20.0 ps before round 1's
# route, -211.3 ps after it, on one net whose routed capacitance went from 18.7 to
# 54.6 fF with its cells unmoved). Each round writes its files under its own stage name.
set touchup_round [expr {[info exists ::env(TOUCHUP_ROUND)] ? $::env(TOUCHUP_ROUND) : 1}]
switch -- $touchup_round {
  1 {
    set touchup_stage 6_4
    set touchup_input 6_3_eco
  }
  2 {
    set touchup_stage 6_5
    set touchup_input 6_4_touchup
  }
  default {
    utl::error FLW 193 "touch-up round '$touchup_round': rounds 1 and 2 exist"
  }
}
# The router's report of the input's route, whose nets are routed again
set touchup_input_drc $build/reports/${touchup_input}_drc.rpt
# Names of the cells that a round adds, apart from those of earlier rounds
set touchup_prefix [expr {$touchup_round == 1 ? "" : "r${touchup_round}_"}]
