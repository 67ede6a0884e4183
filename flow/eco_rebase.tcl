source flow/fpa/setup.tcl
source flow/common.tcl
source flow/fpa/eco.tcl

# The ECO's database still carries the installed kit's cell library, banned cells included, so
# its layout is read back from DEF onto the updated kit's LEF before fill and streaming. DEF
# has no global connection rules, so they are set again for the fill cells.
set tech_dir $kit_tech_dir
read_technology
read_def $eco_dir/5_eco.def

# DEF has only FIXED, which reads back as FIRM, so the macros are locked again as in the frozen
# database.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
# DEF has no route guides either, and the router's repair passes re-route a net only within its
# guides. On the rebased database without them, the long-wire stage's incremental route
# (flow/route_split_route.tcl) left 1,707 violations after its incremental pass and 1,607 after
# the first repair pass, 426 of them M1 spacing that no pass cleared, where the frozen level's
# database, which keeps its guides, went from 1,639 to 152. So each net takes the guides that the
# ECO route's database holds, by name, on the same layers.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $eco_dir/5_eco.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set guides 0
set guided_nets 0
foreach routed_net [[[$routed_db getChip] getBlock] getNets] {
  set net_guides [$routed_net getGuides]
  if {[llength $net_guides] == 0} continue
  set net [$block findNet [$routed_net getName]]
  if {$net eq "NULL"} {
    error "ECO rebase: net [$routed_net getName] of 5_eco.odb is not in 5_eco.def"
  }
  foreach guide $net_guides {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {set via_layer [$tech findLayer [$via_layer getName]]}
    set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    incr guides
  }
  incr guided_nets
}
odb::dbDatabase_destroy $routed_db
puts "ECO rebase: $guides guides on $guided_nets nets"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $eco_dir/5_route.odb
