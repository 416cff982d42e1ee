proc read_top_lefs {} {
  global macros kit_dir tile_lef
  foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_lef $tile_lef
}

proc read_top_liberty {corner} {
  global macros kit_dir tile_lib
  foreach macro $macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  read_liberty $tile_lib([dict get {SS slow FF fast} $corner])
}

# The kit's wire estimate is fitted to small blocks routed mostly on M2 and M3. At the top
# the nets that matter cross the array on M4 and above, so signals are estimated on M4 and
# M5, and the clock on M5, which the tree is routed on.
proc top_wire_estimates {} {
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M5
}

proc open_top_stage {stage} {
  global build dont_use sdc_func
  read_db $build/$stage.odb
  read_kit_liberty SS
  read_top_liberty SS
  read_constraints $sdc_func
  setup_parasitics
  top_wire_estimates
  set_dont_use $dont_use
}
