source flow/fpa/setup.tcl
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
# Detailed routing has a thread count of its own, fixed in the Makefile, so that it repeats.
if {[info exists ::env(ROUTE_THREADS)]} {set thread_count $::env(ROUTE_THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
source flow/fpa/eco.tcl
source flow/eco_common.tcl
source flow/drt_steps.tcl
set_thread_count $thread_count
set ::clock_tree_built 1

# ECO ROUTE
# make runs this stage with FLOW_HOME on the updated platform, as the ECO stage before it.
#
# The ECO's database keeps the frozen layout's wires on every net it did not touch. In the
# release build, one incremental pass on it and the first repair pass left 10,138 and then 2,978
# violations, and the second repair pass stopped at once with DRT-1231: the scan-enable pin of a
# flop that the ECO had not moved had no access point. Routing every signal net again in that
# same session reached 3,022 violations, and then its last 60 passes each took no time and left
# 2,978, with the same table of violations as the first repair pass (record "Release build").
# So the router here starts in a session of its own, every signal net loses its wires and is
# routed again from the global route's guides, and the repair passes of flow/drt_steps.tcl
# follow. The cells and the regfiles, the grid and the pins stay where the ECO put them.
set flow_dir $eco_dir
set tech_dir $kit_tech_dir
read_technology
read_db $flow_dir/5_global_route.odb
set_placement_padding -global -right $cell_padding
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO route: $unrouted signal nets lose their wires"
set violations [route_repair_passes $flow_dir/reports/5_route.drc full]
set handle [open $flow_dir/reports/5_route.figures w]
puts $handle "router_violations $violations"
close $handle
puts "ECO route: $violations violations"

# A route with violations stops the ECO here, so that no later stage runs on it. Its database is
# kept under another name, for the reading of the violations.
if {$violations > 0} {
  write_db $flow_dir/5_eco_unclean.odb
  error "ECO route: $violations violations left (reports/5_route.drc, 5_eco_unclean.odb)"
}
save_stage 5_eco
write_def $flow_dir/5_eco.def
