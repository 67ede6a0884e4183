source flow/fpa/setup.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set tech_dir $::env(TECH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(VIEWS_STAGE)

# PLACED DATABASE
# The views of a placed database stand in for the routed ones while no routed layout exists.
# Its parasitics are the placement estimate, written as a SPEF so that every later step reads
# them as it reads an extraction.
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
    read_liberty $tech_dir/SS/asap7sc7p5t_${group}_${vt}_SS.lib
  }
}
foreach macro $macro_masters {
  read_liberty $tech_dir/SS/$macro.lib
}
read_db $flow_dir/$stage.odb
read_sdc constraints/$design_name.func.sdc
set_layer_parasitics
estimate_parasitics -placement -spef_file $flow_dir/$stage.spef

# NETLIST AND DEF
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/$stage.v
write_def $flow_dir/$stage.def

# GDS
# Streamed as the finish stage streams the routed layout, so the pin shapes and labels come
# from the same layer map.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $flow_dir/$stage.lyt --lef-files {*}$lefs --reference-dir $flow_dir
set cell_layouts {}
foreach vt {L R SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$flow_dir/$stage.def -rd in_files=[join $cell_layouts] \
  -rd seal_file= -rd out_file=$flow_dir/$stage.partial.gds -rd tech_file=$flow_dir/$stage.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $flow_dir/$stage.partial.gds $flow_dir/$stage.gds
