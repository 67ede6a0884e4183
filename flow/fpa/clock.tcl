# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sink_cluster_size 20
set sink_cluster_diameter 40              ;# um
set macro_clock_pins {rclk wclk}

# REPAIR AFTER THE TREE
# The kit update bans these cells, so no stage after placement may add one.
lappend dont_use \
  AOI211x1_* AOI211xp5_* AOI22x1_* AOI22xp33_* AOI22xp5_* AOI31xp33_* AOI31xp67_* \
  AOI221x1_* AOI221xp5_* AOI311xp33_* AOI32xp33_* \
  OAI211xp5_* OAI22x1_* OAI22xp33_* OAI22xp5_* OAI31xp33_* OAI31xp67_* \
  OAI221xp5_* OAI311xp33_* OAI32xp33_*
set banned_slvt {INVx1 INVxp33 INVxp67 BUFx2 HB1xp67}
foreach cell $banned_slvt {
  lappend dont_use ${cell}_ASAP7_75t_SL
}
# Every repair stage works to a positive margin at SS for setup and at SS and FF for hold, so
# that a rebuild which moves a wire keeps its slack. Setup at zero here had left the ECO level
# 0.37 ps at sign-off (record "The ECO of the fourth release build, run again").
set setup_margin 10                       ;# ps
set hold_margin 5                         ;# ps
set hold_buffer_limit 10                  ;# percent of the instances

# ROUTING
set route_slack_floor -20                 ;# ps, worst setup and hold at global route
