source flow/common/flow.tcl
source flow/falcon_sbc/views.tcl

# The constraints of another mode must name only what the placed netlist has. Their
# timing is left to sign-off, because OpenSTA passes no edge through a clock gate whose
# test enable is held high.
read_db $build/4_1_global.odb
read_kit_liberty SS
read_top_liberty SS
read_constraints $::env(MODE_SDC)
utl::info FLW 80 "$::env(MODE_SDC) names only existing objects"
