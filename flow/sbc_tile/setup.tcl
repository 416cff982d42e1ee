set design sbc_tile
set flow_dir flow/sbc_tile

# CONSTRAINTS
set sdc_func constraints/sbc_tile.func.sdc
set sdc_abstract flow/sbc_tile/abstract.sdc
set clock_period 888.8

# CELLS
# ABC maps to the first list; repair may also use the second. DFFHQx4 has no
# scan twin, so flops map to DFFHQN and become SDFH after the floorplan.
set synth_flavours {L}
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# SYNTHESIS
# The tile is synthesized flat. Keeping the planes and the interval unit as
# modules gave 28% more cells and 58 ps less slack, because constants and
# shared operand registers no longer merge across the plane boundaries.
set synth_keep {}
set synth_libraries {}

# FLOORPLAN
set core_utilization 0.58
set core_aspect 1.2                           ;# height over width
set core_margin 1.08
set pin_layer M4

# PLACEMENT
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en 0}                    ;# held in the functional constraints
set slew_margin 20
set cap_margin 20
set setup_margin 0

# CLOCK TREE
# Two levels below each gate: 20 registers a leaf keep the leaf load near
# 15 fF, and a driver takes at most 22 leaves, so the largest branches get two.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_drive_cell BUFx24_ASAP7_75t_L
set clock_leaf_cell BUFx6f_ASAP7_75t_L
set clock_leaf_size 20                        ;# registers per leaf buffer
set clock_drive_fanout 22                     ;# leaf buffers per driver
set clock_coarse_pad BUFx4_ASAP7_75t_L
set clock_fine_pad BUFx2_ASAP7_75t_L
set clock_coarse_step 30                      ;# ps of deficit above which a coarse pad goes in
set clock_pad_tolerance 8                     ;# ps
set clock_wire_layer M5
set hold_margin 10                            ;# ps, for flat timing at the top
set input_hold_margin 4                       ;# ps, since the top times the ports with its own margins

# ROUTING
set min_layer M2
set max_layer M5
set clock_min_layer M4
set route_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15}    ;# moves demand from M2 and M3 to the nearly empty M4 and M5

# Repair at global route aims above the targets, because the extracted
# routing read 5 ps worse than the global-route estimate in both setup and
# hold.
set route_margin 6                            ;# ps
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
