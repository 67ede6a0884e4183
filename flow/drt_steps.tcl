# The detailed router's repair passes on a routed database, as single steps.
#
# Restarted on a database that has wires, detailed_route keeps them and spends its first three
# passes in incremental rip-up: each routes only the nets without wires, yet walks the whole die
# at about the pace of a full pass on fpa (about six minutes a tenth, record "Second release run
# of the frozen RTL"). Three such passes route the same nets three times. Here one pass routes
# them, either incrementally or as the router's second full pass when only its first pass has
# run, and the router's own repair passes follow, from the fourth entry of its table onwards
# (OpenROAD 26Q2, FlexDR strategy: entries 3 to 64 with their sizes, offsets, costs and rip-up
# modes unchanged). The passes stop at the first one that leaves no violation, as the router's
# own loop does.
#
# Costs count in the router's units: a route shape costs 8, a marker 32. Rip-up modes: 0 around
# violations, 1 every net, 2 near violations, 3 only nets without wires.
set drt_shape 8
set drt_marker 32
# size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay rip_up follow_guide
# The first step is either the table's first entry in incremental rip-up, for the nets without
# wires, or its second full pass, which rips up every net. Its offset must be 0: the first step
# merges the nets' boundary pins per global-routing cell, and a negative offset stops the router
# with an index out of range (seen on a small block).
set drt_first_pass(incremental) [list 7 0 3 $drt_shape 0 $drt_shape 0.95 3 1]
set drt_first_pass(full) [list 7 0 3 $drt_shape $drt_shape $drt_shape 0.95 1 1]
set drt_repair_table {}
foreach {size offsets maze drc marker fixed decay mode} {
  7 {0 -1 -2 -3 -4 -5 -6} 8 1 1 2 0.95 0
  7 {0 -1 -2 -3 -4} 8 2 1 3 0.95 0
  7 {-5 -6} 8 2 1 4 0.95 0
  7 {-3} 8 1 1 4 0.95 1
  7 {0 -1} 8 4 1 4 0.95 0
  7 {-2 -3 -4} 8 4 1 10 0.95 0
  7 {-5} 8 1 1 10 0.95 2
  7 {-6} 8 4 1 10 0.95 0
  5 {-2} 8 1 1 10 0.95 1
  7 {0 -1 -2 -3} 8 8 2 10 0.95 0
  7 {-4} 8 1 1 50 0.95 2
  7 {-5 -6} 8 8 2 50 0.95 0
  3 {-1} 8 1 1 50 0.95 1
  7 {0 -1 -2} 8 16 4 50 0.95 0
  7 {-3} 8 1 1 50 0.95 2
  7 {-4 -5} 8 16 4 50 0.95 0
  7 {-6} 8 16 4 100 0.99 0
  3 {-2} 8 1 1 100 0.99 1
  7 {0 -1} 16 16 4 100 0.99 0
  7 {-2} 16 1 1 100 0.99 2
  7 {-3 -4 -5 -6} 16 16 4 100 0.99 0
  3 {0} 8 1 1 100 0.99 1
  7 {0} 32 32 8 100 0.999 0
  7 {-1} 32 1 1 100 0.999 2
  7 {-2 -3 -4 -5 -6} 32 32 8 100 0.999 0
  3 {-1} 8 1 1 100 0.999 1
  7 {0} 64 1 1 100 0.999 2
  7 {-1 -2 -3 -4 -5 -6} 64 64 16 100 0.999 0
} {
  foreach offset $offsets {
    lappend drt_repair_table [list $size $offset $maze [expr {$drc * $drt_shape}] \
      [expr {$marker * $drt_marker}] [expr {$fixed * $drt_shape}] $decay $mode 0]
  }
}
if {[llength $drt_repair_table] != 62} {
  error "drt_steps: the repair table has [llength $drt_repair_table] entries, not 62"
}

# One incremental or full pass, then repair. Returns the violations left.
proc route_repair_passes {drc_report first_pass} {
  global drt_first_pass drt_repair_table
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr {*}$drt_first_pass($first_pass)
  set pass 0
  puts "Route repair: $first_pass pass, [drt::detailed_route_num_drvs] violations"
  foreach step $drt_repair_table {
    if {[drt::detailed_route_num_drvs] == 0} break
    incr pass
    drt::step_dr {*}$step
    puts "Route repair: pass $pass ($step), [drt::detailed_route_num_drvs] violations"
  }
  drt::step_end
  return [drt::detailed_route_num_drvs]
}
