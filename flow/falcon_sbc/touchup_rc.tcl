# Extraction of the ECO stage's route for the touch-up, in a session of its own: an
# extraction in the session that then keeps the wires for the detailed router left its
# first pass at 873,371 violations at 10% of the die (seventh pass).
source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/falcon_sbc/touchup_round.tcl
read_db $build/${touchup_input}.odb
source flow/falcon_sbc/names.tcl
flatten_path_names
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/${touchup_stage}_touchup.spef
