# DESIGN
set design_name fpa
set flow_dir build/flow/fpa
set tech_dir build/tech
set thread_count 8

# CLOCKS
set core_period 1111
set flow_sdc constraints/fpa.flow.sdc

# LIBRARIES
# LVT comes first so that flops and clock buffers are LVT. SLVT is left to repair.
set synth_vts {LVT RVT}
set repair_vts {LVT RVT SLVT}
set slvt_limit 0.35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# FLOORPLAN
set core_aspect 0.75                     ;# height over width, a 4:3 outline
set start_utilization 0.52
set core_margin 2.16                     ;# die edge to core, on the site and row grid
set keepout_box {0.25 0.275 0.45 0.525}  ;# monitor keep-out, fractions of the die
set keepout_halo 2.0
set macro_halo 2.0
set macro_channel 12.0
set macro_pin_pitch 0.048                 ;# M4 tracks, which the regfile pins must meet
set tap_distance 25

# PLACEMENT
# One free site right of every cell keeps neighbouring pins apart for M2 access. The density is
# counted with that padding.
set cell_padding 1                       ;# sites
set place_density 0.66
set setup_margin 30                      ;# ps, kept by placement repair for the clock tree and routing

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7                    ;# where set_wire_rc -clock -layer M5 takes its estimate
set pin_layer_horizontal M4
set pin_layer_vertical M5
