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

# The router's second full pass and its repair passes, on the first pass's routes after the
# timing repair (flow/route_timing.tcl). The full pass rips up and routes every net, those that
# the timing repair left without wires among them, and the repair passes then reroute around
# the violations (flow/drt_steps.tcl).
load_stage 5_route_timed
set violations [route_repair_passes $flow_dir/reports/5_route.drc full]
save_stage 5_route
set handle [open $flow_dir/reports/5_route.figures w]
puts $handle "router_violations $violations"
close $handle
puts "Route (repair): $violations violations"
