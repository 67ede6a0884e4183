source flow/fpa/setup.tcl
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
source flow/fpa/eco.tcl
source flow/eco_common.tcl
source flow/routed_edit.tcl
source flow/drt_steps.tcl
source flow/route_layers.tcl
set_thread_count $thread_count
set ::clock_tree_built 1

# UPDATED KIT
# make runs this stage with FLOW_HOME on a copy of the platform whose LEF, Liberty, layer RC and
# extraction rules come from the kit update, so the procedures of common.tcl read those.
set flow_dir $eco_dir
set tech_dir $kit_tech_dir
read_technology
read_db $frozen_dir/final.odb
set_placement_padding -global -right $cell_padding
read_constraints
set_layer_parasitics
apply_dont_use
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# PARASITICS
# On the routed development layout, global routing's estimate read +78.4 ps of setup at SS
# where extraction with the same updated rules read -47.9 ps. So repair reads the frozen layout
# as the capacitance stage extracted it with the updated rules.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/frozen_updated.spef
}

# FROZEN STATE
remove_fillers
set frozen [record_placement]

# REPLACEMENTS
set replaced [replace_banned_cells $flow_dir/reports/eco_replacements.txt]
puts "ECO: $replaced banned instances replaced"
global_connect

legalize_changed_cells $frozen

# TIMING WITH THE UPDATED KIT
set_route_layers
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/eco_global_route.congestion

# PARASITICS OF THE CHANGED NETS
# The nets of new and moved cells lose their extracted parasitics, and timing then reads them as
# bare pins. That made the fourth release build's ECO read setup 52 ps better before its route
# than its extraction after it, and a placed copy of the block 39 ps better than with those nets
# estimated (record "Closure build"). Those nets take the global-route estimate, from a session
# of its own, and every other net keeps its extraction.
set handle [open $flow_dir/reports/eco_changed_nets.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $handle [$net getName]
    }
  }
}
close $handle
save_stage eco_replaced
exec env THREADS=$thread_count [info nameofexecutable] -no_init -exit -threads $thread_count flow/eco_estimate.tcl \
  > $flow_dir/reports/eco_estimate.log 2>@ stderr
foreach corner {slow fast} {
  exec python3 scripts/merge_spef.py $flow_dir/frozen_updated.spef $flow_dir/eco_estimate_$corner.spef \
    $flow_dir/reports/eco_changed_nets.txt $flow_dir/eco_merged_$corner.spef >@ stdout
  read_spef -corner $corner $flow_dir/eco_merged_$corner.spef
}
report_parasitic_annotation
report_figures eco_replaced
report_corner_figures eco_replaced

# REPAIR
# Setup is repaired by sizing and Vt swaps only, in bounded passes, because each buffer would
# add an instance and a new route. Hold takes LVT delay cells as in the frozen flow.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup,swap" \
  -max_passes $eco_setup_passes -max_repairs_per_pass $eco_setup_repairs
repair_hold $eco_hold_buffer_limit
mend_hold
# The updated kit's capacitance slows far loads too (release 1.1 build: 24 pins over the slew
# limit at SS after the ECO's route, on three nets that stood at up to 315 ps in fpa).
split_slow_loads
legalize_changed_cells $frozen
check_placement
global_connect

# CHANGES
# A cell counts as changed when it is new, gone or of another master, the replacements aside,
# out of every frozen instance but the taps. Every net on a changed or moved cell loses its
# wires, so the router builds them again.
set replacement_cells {}
set replaced_names [dict create]
set handle [open $flow_dir/reports/eco_replacements.txt]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set replaced_names [lindex $line 0] 1
  foreach entry [lrange $line 2 end] {
    lassign [split $entry :] name master
    dict set replacement_cells $name $master
  }
}

set added 0
set resized 0
set dirty_nets {}
set present {}
set counted 0
dict for {name state} $frozen {
  if {![string match TAPCELL* [lindex $state 0]]} {incr counted}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {[string match TAPCELL* $master]} continue
  set moved 0
  if {[dict exists $replacement_cells $name]} {
    if {[dict get $replacement_cells $name] ne $master} {incr resized}
    set moved 1
  } elseif {![dict exists $frozen $name]} {
    incr added
    set moved 1
  } else {
    lassign [dict get $frozen $name] frozen_master frozen_origin
    if {$frozen_master ne $master} {incr resized; set moved 1}
    if {$frozen_origin ne [$inst getOrigin]} {set moved 1}
  }
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty_nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $frozen {
  if {![dict exists $present $name] && ![dict exists $replaced_names $name]} {incr removed}
}
set share [expr {double($added + $removed + $resized) / $counted}]
set handle [open $flow_dir/reports/eco_changes.figures w]
foreach {key value} [list banned_replaced $replaced cells_added $added cells_removed $removed cells_resized $resized \
    frozen_cells $counted changed_pct [format %.2f [expr {100.0 * $share}]] nets_rerouted [dict size $dirty_nets]] {
  puts [format "%-22s %s" $key $value]
  puts $handle "$key $value"
}
close $handle
if {$share > $eco_change_limit} {
  error [format "ECO: %.2f%% of the cells changed beyond the replacements, over the %.0f%% allowed" \
    [expr {100.0 * $share}] [expr {100.0 * $eco_change_limit}]]
}

# INCREMENTAL ROUTE
dict for {name net} $dirty_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Among the 7,345 nets to route again on the development layout, the incremental global route
# found overflow (GRT-0116) where the routed block's wires stand, which the detailed router
# resolves.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow_dir/reports/eco_global_route_repaired.congestion
save_stage 5_global_route
report_figures eco_global_route
report_corner_figures eco_global_route
report_worst_paths eco_global_route 20

# The detailed route is a stage of its own (flow/eco_route.tcl), in a new session on this
# database.
