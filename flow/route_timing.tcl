source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
source flow/routed_edit.tcl
source flow/route_layers.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
file mkdir $flow_dir/reports
set routed_setup_margin 10                ;# ps, against the extracted parasitics
set routed_setup_passes 10

# Timing repair on the extracted parasitics of the router's full passes, before its repair
# passes. The first development route missed setup at SS by 18 ps after extraction, where global
# routing's estimate had read -1.6 ps: every one of the 20 worst paths started at one register
# whose BUFx2 drove 15 loads with a 222 ps slew. It also had seven pins over the library's 320 ps
# slew limit at SS, and 1 ps of hold missing at FF.
#
# Repair here buffers only nets over the slew or capacitance limits, sizes and swaps cells for
# setup, with no new buffer on a setup path, and puts a delay cell on each failing hold endpoint.
# Only the changed cells are legalised and their nets lose their wires. The repair passes of
# detailed routing then route those nets before they clear the violations: on a routed database
# the router's first three passes route only nets without wires, so a repair between the full
# passes and the repair passes costs no pass of its own.

# Extraction runs in a session of its own (flow/extract.tcl): it drops the router's patches from
# the database in memory.
proc extract_stage {stage} {
  global flow_dir thread_count
  exec env FLOW_DIR=$flow_dir THREADS=$thread_count EXTRACT_STAGE=$stage \
    [info nameofexecutable] -no_init -exit -threads $thread_count flow/extract.tcl \
    > $flow_dir/reports/${stage}_extract.log 2>@ stderr
}

extract_stage 5_route_draft
load_stage 5_route_draft
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_route_draft.spef
}
set block [ord::get_db_block]
set routed [record_placement]

# Guides for every net, and the incremental state that marks the nets the repair touches
set_route_layers
global_route -congestion_iterations 50
global_route -start_incremental

# CLOCK SLEW
# On the first routed layout, six register clock pins were over the 60 ps clock slew limit at TT
# (98 ps at worst), where the next was at 52 ps: three pairs of registers that the tree builder
# had clustered with others 25 um away, behind a long wire. Read at SS here, those six were at 80
# to 103 ps and every other register under 53 ps. Each such group of sinks gets a clock buffer of
# its own, placed at their centre. The regfiles' clock pins are left as the tree built them.
# Sign-off's bar is 60 ps at TT and we hold 57 ps. Release 1.0 stood at 58.8 ps with this limit
# at 65 ps on rising edges only. On the clock tree of that build a register's TT slew was 0.79
# to 0.87 of its SS slew, so 60 ps at SS on either edge leaves the 3 ps.
set clock_slew_limit 60                   ;# ps at SS, rise or fall
set clock_slew_buffer BUFx4_ASAP7_75t_L
proc buffer_slow_clock_sinks {} {
  global clock_slew_limit clock_slew_buffer macro_masters
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
    if {$slew <= $clock_slew_limit} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $groups {
    # The buffer is the new driver of the sinks' net. It goes to their centre.
    set buffer [buffer_loads $clock_slew_buffer $pins clock_slew $count 0]
    puts "Clock slew: [llength $pins] sinks of $net behind [$buffer getName]"
    incr count
  }
  puts "Clock slew: $count clock buffers added"
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $routed_setup_margin -sequence "vt_swap,sizeup,swap" \
  -max_passes $routed_setup_passes
restore_banned_cells
mend_hold

# The clock buffers and the load slew buffers come last, because the nets that they split lose
# their extracted parasitics and the repairs above are judged on those.
buffer_slow_clock_sinks
split_slow_loads

legalize_changed_cells $routed
check_placement
global_connect

# Every net on a new, resized or moved cell loses its wires.
set changed 0
set dirty_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty_nets [$net getName] $net
    }
  }
}
dict for {name net} $dirty_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
save_stage 5_route_timed

# Timing after the repair, on extracted parasitics for the untouched nets and none for the
# rerouted ones: an estimate only. The routed figures come with fill (final).
report_figures 5_route_timed
report_corner_figures 5_route_timed
set handle [open $flow_dir/reports/5_route_timed.changes w]
foreach {key value} [list cells_changed $changed nets_unrouted [dict size $dirty_nets]] {
  puts [format "%-22s %s" $key $value]
  puts $handle "$key $value"
}
close $handle
