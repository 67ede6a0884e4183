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
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $eco_dir/5_route.odb
