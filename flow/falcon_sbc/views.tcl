proc read_top_lefs {} {
  global macros kit_dir tile_lef
  foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_lef $tile_lef
}

proc read_top_liberty {corner {scene ""}} {
  global macros kit_dir tile_lib
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach macro $macros {
    read_liberty {*}$options $kit_dir/lib/NLDM/$macro.lib
  }
  read_liberty {*}$options $tile_lib([dict get {SS slow FF fast} $corner])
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

# Slow and fast views of the kit, the macros and the tile in one session
proc read_top_corners {} {
  read_corner_liberty {SS FF}
  foreach corner {SS FF} {
    read_top_liberty $corner $corner
  }
}

# Database of a stage before the tree, with both corners for repair of setup and hold
proc open_top_corners {stage} {
  global build dont_use sdc_func
  read_db $build/$stage.odb
  read_top_corners
  read_constraints $sdc_func
  setup_parasitics
  top_wire_estimates
  set_dont_use $dont_use
}

# Database of a stage after the tree. The parasitics come before the constraints, whose
# port budgets pick the register nearest the mean clock arrival as they are read.
proc open_top_built {stage parasitics} {
  global build dont_use sdc_func
  read_db $build/$stage.odb
  read_top_corners
  setup_parasitics
  top_wire_estimates
  set_dont_use $dont_use
  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      extract_kit_parasitics
    }
  }
  set ::clock_tree_built 1
  read_constraints $sdc_func
}
