# GLOBAL ROUTING LAYERS
# The layers and capacity adjustments of every global route from the route stage on, on both
# levels, so that nets rerouted by a later stage keep to the layers of the rest.

# Clock nets route on M4 to M7. The clock tree stage estimates its wires on M5 (clock_layers in
# the setup), but with M5 to M7 alone a clock net has one horizontal layer, M6. North of the
# monitor keep-out, around the age tracker's head registers, global routing overflows by one
# track in places, and there the reroute after the first repair round took the clock net that
# feeds the regfiles' clock buffers from 31.8 to 66.7 fF without moving any of its pins: a branch
# of the register tree arrived 210 ps later, and the route stage ended 216 ps short of setup. On
# the same clock tree, with M4 as a second horizontal layer, its three rounds ended at setup
# +10.1 ps and hold +6.7 and +5.1 ps (record "Release 1.1 rebuild").
set clock_route_layers M4-M7

# M2 and M3 carry the cells' pin access. With 0.25 on every layer, global routing left 50% of M2
# and 41% of M3 in use and almost nothing of M5 to M7, and detailed routing's first pass took
# 85 minutes and left 24,679 violations, mostly on M2 and M3. Holding the lower layers back cut
# the M2 demand by 42% with no overflow (record "Global routing with the lower layers held back").
proc set_route_layers {} {
  global signal_layers clock_route_layers
  set_routing_layers -signal $signal_layers -clock $clock_route_layers
  foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
