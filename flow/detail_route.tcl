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

# The router's first pass, which routes every net. The timing stage follows on its extraction
# (flow/route_timing.tcl), and the repair stage then starts with a second full pass, which also
# routes the nets that the timing stage left without wires (flow/detail_route_repair.tcl). Ending
# here after two passes, as before, cost an incremental pass of 51 minutes for 259 such nets
# (record "Third release run"). The guides of global routing are kept in the database.
load_stage 5_global_route
detailed_route -droute_end_iter 0 -output_drc $flow_dir/reports/5_route_draft.drc -verbose 1
save_stage 5_route_draft
set handle [open $flow_dir/reports/5_route_draft.figures w]
puts $handle "router_violations [drt::detailed_route_num_drvs]"
close $handle
puts "Route (full passes): [drt::detailed_route_num_drvs] violations"
