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
# Register arrays are mapped one register per element right after proc. Memory sharing
# otherwise packs them into wide words (eight 12-bit keys of the sort in one 96-bit word),
# and the flops lose the RTL's names, by which the rtl check pairs them.
set synth_map_arrays 1

# PLACEMENT AND REPAIR
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}
# At 0.55 the placer packed the sort into 60 um of the east strip's height at 59% of
# the rows, and a global route with a quarter of M2 to M5 held back overflowed there by
# 7,100 of its 13,900 gcell tracks. The strips are used to a quarter on average.
set place_density 0.35
# One site of padding on each side of every cell in global placement, as the stock flow
# has for this kit. Without it the sort packed against the register files' keep-out and
# the global route overflowed there (217 of 249 overflows in 8 um of the east strip).
set place_padding 1
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en 0 test_mode 0}        ;# held in the functional constraints
set slew_margin 20
set cap_margin 20
set hold_margin 10                             ;# ps, at the fast corner
# A BUFx12f every 160 um gives about 50 ps per 100 um on M6 at SS, so the nets that
# cross the array get a repeater in each channel or two.
set max_wire_length 160.0                     ;# um
# Repeaters crowd the narrow channel rows where long nets cross them, and the default
# search of 500 sites and 100 rows (27 um each way) left a few without a site.
set max_displacement {80 40}                  ;# um

# FLOORPLAN
set channel 12.0                              ;# between tiles, the specification's limit
set core_margin 1.08
set macro_halo 2.0
set tile_keepout_west 6.0                     ;# um, in front of the tile's input pins
set tile_keepout_east 3.0                     ;# um, middle third of the east edge
set regfile_keepout 12.0                      ;# um, one M5 track for each of the 212 pins
set row_min_width 2.0

# CLOCK TREE
# Repeaters stand every 100 um along the ring, about the span that a BUFx12f drives on M5
# without a slow edge. Padding buffers give about 16 ps each at the slow corner, and a
# second pass corrects the count.
set clock_ring_step 100.0                     ;# um
set clock_cluster_span 120.0                  ;# um of ring for one cluster of port registers
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_ring_buffer BUFx16f_ASAP7_75t_L
set clock_entry_buffer BUFx16f_ASAP7_75t_L
set tile_clock_buffer BUFx16f_ASAP7_75t_L
set clock_feed_buffer BUFx4_ASAP7_75t_L
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_pad_delay 20.0                      ;# ps, on the slow side
set clock_balance_margin 2.0                  ;# ps

# ROUTING AND FILL
# Hold repair on global-route wires only if GRT_HOLD_REPAIR is 1. It reroutes each new
# buffer's net at once and did not end on the third pass; the ECO stage repairs hold.
set grt_hold_repair [expr {[info exists ::env(GRT_HOLD_REPAIR)] ? $::env(GRT_HOLD_REPAIR) : 0}]
# The detailed router's last pass, counted from zero, so ROUTE_PASSES=1 gives two passes
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 24}]
# Hold repair of the ECO stage, bounded in passes so that the stage ends
set eco_hold_passes 20
set min_layer M2
set max_layer M7
# Clock nets route on M4 to M7. Left free on M2 to M7, the global route took spine and
# leaf nets onto M2 and M3, and a spine branch that the tree had at 30 ps on the M5
# estimate read 660 ps at FF.
set clock_layers M4-M7
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CONSTRAINTS
set sdc_func constraints/falcon_sbc.func.sdc
set sdc_shift constraints/falcon_sbc.shift.sdc
set sdc_abstract flow/falcon_sbc/abstract.sdc
