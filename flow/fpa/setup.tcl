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
set dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# Fractional-drive cells
# The platform bans every xp cell for pin access. We keep the XOR2, XNOR2, AOI21 and OAI21 ones,
# which replace their x1 and x2 twins one for one and took 621 um2 off synthesis without adding
# instances. NAND2xp5 and NOR2xp33 are left out, because with them the mapper split complex
# gates into more, smaller cells and placement buffered their weak outputs.
set fractional_cells_banned {
  A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33
  AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33
  HAxp5 HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67
  NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2
  O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33
  OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
}
foreach cell $fractional_cells_banned {
  lappend dont_use ${cell}_ASAP7*
}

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
