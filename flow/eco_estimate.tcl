source flow/fpa/setup.tcl
source flow/common.tcl
source flow/fpa/eco.tcl
source flow/route_layers.tcl
set_thread_count $::env(THREADS)
set flow_dir $eco_dir
set tech_dir $kit_tech_dir

# GLOBAL-ROUTE ESTIMATE
# The changed nets lose their wires here, so that global routing routes them, with the same
# layers and adjustments as the ECO's global route. The estimate covers the nets without wires.
load_stage eco_replaced
set block [ord::get_db_block]
set handle [open $flow_dir/reports/eco_changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO estimate: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
set_route_layers
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing -spef_file $flow_dir/eco_estimate.spef
