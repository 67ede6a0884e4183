source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
source flow/route_layers.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage 4_cts
file mkdir $flow_dir/reports

# GLOBAL ROUTE
# Global routing stops with GRT-0116 on any overflow, so detailed routing never starts on a
# congested database.
set_route_layers
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_global_route.congestion -verbose
estimate_parasitics -global_routing
report_figures 5_global_route_unrepaired
report_corner_figures 5_global_route_unrepaired

# REPAIR ON GLOBAL ROUTES
# Legalising the repairs and routing their nets again cost 56 ps of setup in the first trial, so
# the repair runs a second round on the routes of the first. Each round's routes also took back
# up to 80 ps of hold on scan inputs between clock-gated head registers, so a third round
# repairs hold. The third round's setup repair only swaps threshold voltages and pins, which keeps
# footprints and routes, so its gain survives the reroute: the second round's reroute had left
# -33.0 ps at SS, and these swaps alone took it to -6.5 ps on the same routes.
foreach round {1 2 3} {
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$round < 3} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
  } else {
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,swap" -repair_tns 100 -max_passes 10
  }
  restore_banned_cells
  repair_hold $hold_buffer_limit
  mend_hold
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental -congestion_report_file $flow_dir/reports/5_global_route_repaired.congestion
  estimate_parasitics -global_routing
  report_figures 5_global_route_round$round
  report_corner_figures 5_global_route_round$round
}

save_stage 5_global_route_repaired
report_figures 5_global_route
report_corner_figures 5_global_route
report_worst_paths 5_global_route 20

# Detailed routing starts only close to timing. Setup has come out 20 to 45 ps better after
# detailed routing on this kit, so a small miss is allowed here.
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$wns < $route_slack_floor} {
    error [format "Route: %s WNS %.1f ps at global route, under the %.1f ps allowed for detailed routing" $check $wns $route_slack_floor]
  }
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing. A violation would
# stop the flow, because the kit has no diode cell to repair it with.
check_antennas -report_file $flow_dir/reports/5_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  error "Antennas: [ant::antenna_violation_count] nets break the antenna rules"
}

# The database that detailed routing starts from is written only once the checks pass.
save_stage 5_global_route
