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

# ROUTING
set min_layer M2
set max_layer M5
