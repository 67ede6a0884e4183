source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
# Detailed routing has a thread count of its own, fixed in the Makefile, so that it repeats.
if {[info exists ::env(ROUTE_THREADS)]} {set thread_count $::env(ROUTE_THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/drt_steps.tcl
file mkdir $flow_dir/reports

# The nets that the long-wire stage (flow/route_split.tcl) left without wires, routed by one
# incremental pass, which keeps every other net's wires, and the router's repair passes
# (flow/drt_steps.tcl). With no such net the routed database passes on as it is.
load_stage 5_route_split
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Route (long wires): $unrouted nets without wires"
if {$unrouted > 0} {
  set violations [route_repair_passes $flow_dir/reports/5_route_split_routed.drc incremental]
} else {
  set violations 0
}
set handle [open $flow_dir/reports/5_route_split_routed.figures w]
puts $handle "nets_routed $unrouted"
puts $handle "router_violations $violations"
close $handle
puts "Route (long wires): $violations violations"
if {$violations > 0} {
  write_db $flow_dir/5_route_split_unclean.odb
  error "Route (long wires): $violations violations left (reports/5_route_split_routed.drc, 5_route_split_unclean.odb)"
}
save_stage 5_route_split_routed
