source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(TECH_DIR)]} {set tech_dir $::env(TECH_DIR)}
source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(VIEWS_STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ONE CORNER
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output and would hide hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
suppress_message STA 1212
foreach vt $repair_vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty $tech_dir/$corner/asap7sc7p5t_${group}_${vt}_$corner.lib
  }
}
foreach macro $macro_masters {
  read_liberty $tech_dir/$corner/$macro.lib
}
read_db $flow_dir/$stage.odb

# The SPEF comes before the SDC, whose port budgets count from the registers' mean clock arrival
# as it is measured while the SDC is read.
read_spef $flow_dir/$stage.spef

# CONSTRAINTS
# The models come from the functional SDC without its input driving cells, since the model
# would otherwise count the driver's delay into every arc from a port. The views of a placed
# database keep their clocks ideal.
set propagated [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
set sdc_copy $views_dir/$design_name.model.sdc
set source_handle [open constraints/$design_name.func.sdc]
set copy_handle [open $sdc_copy w]
foreach line [split [read $source_handle] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy_handle $line
  }
}
close $source_handle
close $copy_handle
read_sdc $sdc_copy
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  source scripts/views_scan_def.tcl
}
