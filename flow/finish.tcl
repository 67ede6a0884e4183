source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
if {[info exists ::env(TECH_DIR)]} {set tech_dir $::env(TECH_DIR)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
# The routed stage to finish, 5_route_eco on both levels, is named by make.
if {![info exists ::env(FINISH_STAGE)]} {
  error "Finish: FINISH_STAGE is not set"
}
load_stage $::env(FINISH_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# FILL
# Plain fillers only, because decap cells added after routing can come too close to the wires.
# Each Vt needs fillers of its own implant beside it.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_supplies {VDD VSS}

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}
report_figures final
report_corner_figures final
report_worst_paths final 20

# GDS
# The layer map is the one in the platform's KLayout technology. Its LEF paths are counted from
# the DEF's folder, so the technology file is written beside final.def. The regfiles have no
# layout and stay empty cells. The GDS is written last, under its own name only once whole,
# because make takes it as the sign of a finished stage.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $flow_dir/final.lyt --lef-files {*}$lefs --reference-dir $flow_dir
set cell_layouts {}
foreach vt {L R SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$flow_dir/final.def -rd in_files=[join $cell_layouts] \
  -rd seal_file= -rd out_file=$flow_dir/final.partial.gds -rd tech_file=$flow_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $flow_dir/final.partial.gds $flow_dir/final.gds
