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
file mkdir $flow_dir/reports

# Detailed routing runs as two stages, named by ROUTE_PART, so that a stopped build starts
# again after the first.
#
# full: the router's first two passes rip up and route every net, and they are most of its
# time: 70 and 111 minutes on eight threads, with 18,526 and 2,811 violations after them (record
# "Detailed routing with the lower layers held back"). Its third pass reroutes every net too,
# and took 75 minutes to reach 1,891, while the first pass that reroutes only around violations
# took 26 minutes from there to 40; so this stage ends after two passes. The guides of global
# routing are kept in the database.
#
# repair: started on a routed database, the router keeps its wires and reroutes only around the
# violations, in the passes that follow the full ones.
set part full
if {[info exists ::env(ROUTE_PART)]} {set part $::env(ROUTE_PART)}
switch $part {
  full {
    load_stage 5_global_route
    detailed_route -droute_end_iter 1 -output_drc $flow_dir/reports/5_route_draft.drc -verbose 1
    set result 5_route_draft
  }
  repair {
    load_stage 5_route_draft
    detailed_route -output_drc $flow_dir/reports/5_route.drc -verbose 1
    set result 5_route
  }
  default {
    error "Route: ROUTE_PART is $part, not full or repair"
  }
}
save_stage $result
set handle [open $flow_dir/reports/$result.figures w]
puts $handle "router_violations [drt::detailed_route_num_drvs]"
close $handle
puts "Route ($part): [drt::detailed_route_num_drvs] violations"
