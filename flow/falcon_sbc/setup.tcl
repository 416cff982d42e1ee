set design falcon_sbc

# HARDENED TILE AND MACROS
set tile_lef $::env(TILE_LEF)
set tile_lib(slow) $::env(TILE_LIB_SLOW)
set tile_lib(fast) $::env(TILE_LIB_FAST)
set macros {fakeram7_64x256 fakeregfile_128x64}

# SYNTHESIS
# Units stay modules through ABC so that every cell carries its unit's name, which the
# floorplan uses to hold each unit to its strip.
set synth_flavours {L}
set synth_keep {sbc_job_in sbc_fill sbc_dist sbc_sort sbc_stack sbc_ring sbc_counters}
set synth_libraries [list $tile_lib(slow)]
foreach macro $macros {
  lappend synth_libraries $kit_dir/lib/NLDM/$macro.lib
}
set clock_period 888.8

# PLACEMENT AND REPAIR
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}
set place_density 0.55
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en 0 test_mode 0}        ;# held in the functional constraints
set slew_margin 20
set cap_margin 20

# FLOORPLAN
set channel 12.0                              ;# between tiles, the specification's limit
set core_margin 1.08
set macro_halo 2.0

# ROUTING
set min_layer M2
set max_layer M7

# CONSTRAINTS
set sdc_func constraints/falcon_sbc.func.sdc
set sdc_shift constraints/falcon_sbc.shift.sdc
