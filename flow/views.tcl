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
set liberty $views_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner $liberty
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  source scripts/views_scan_def.tcl
}

# EARLY CLOCK-TO-OUTPUT
# write_timing_model gives each output one arc from its clock, the latest. A top would then time
# hold on that arc too, so each clocked output gets a second arc from the same clock pin with
# the same timing type and load index, holding the earliest clock-to-output. A top takes the
# smaller of the two for hold and the larger for setup. The block is timed here as the model
# writer times it, without derates.
unset_timing_derate
set handle [open $liberty]
set model_lines [split [read $handle] "\n"]
close $handle

# Model's clocked outputs
set clocked [dict create]
set pin ""
foreach line $model_lines {
  if {[regexp {^    (?:pin|bus)\("(.+)"\) \{$} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^      direction : (\w+);$} $line -> direction]} {
  } elseif {[regexp {^      capacitance : (\S+);$} $line -> capacitance]} {
    set pin_capacitance($pin) $capacitance
  } elseif {[regexp {^        related_pin : "(\w+)";$} $line -> related]} {
  } elseif {[regexp {^        timing_type : (rising|falling)_edge;$} $line -> edge] && $direction eq "output"} {
    if {[dict exists $clocked $pin]} {
      error "Early arcs: $pin has more than one clocked arc in $liberty"
    }
    dict set clocked $pin [list $related $edge]
  } elseif {[regexp {^          index_1\("(.*)"\);$} $line -> values] && [dict exists $clocked $pin]} {
    set loads [lmap value [split $values ","] {string trim $value}]
    if {[info exists load_index($pin)] && $load_index($pin) ne $loads} {
      error "Early arcs: the tables of $pin in $liberty have different load indices"
    }
    set load_index($pin) $loads
  }
}
if {![dict size $clocked]} {
  error "Early arcs: $liberty has no clocked output"
}

# Earliest arrival at each index
# The model states the port's own wire as the pin capacitance, and a top adds it to its load
# before the lookup, so each index is timed with its load less that capacitance. An index below
# the pin capacitance cannot be timed and is extrapolated from no load and the first index above.
# The SPEF is read again before each load is timed, because the timer keeps the reduced port
# nets of its first update and would time every later load as the first one.
set round_count 0
set below_capacitance 0
dict for {pin arc} $clocked {
  if {![info exists load_index($pin)]} {
    set load_index($pin) {}
  }
  set round_count [expr {max($round_count, [llength $load_index($pin)])}]
  if {![llength $load_index($pin)] || [lindex $load_index($pin) 0] < $pin_capacitance($pin)} {
    set below_capacitance 1
  }
}
set first_round [expr {$below_capacitance ? -1 : 0}]
for {set round $first_round} {$round < $round_count} {incr round} {
  dict for {pin arc} $clocked {
    set load 0.0
    if {$round >= 0 && $round < [llength $load_index($pin)]} {
      set load [expr {max(0.0, [lindex $load_index($pin) $round] - $pin_capacitance($pin))}]
    }
    set_load $load [get_ports $pin]
  }
  read_spef $flow_dir/$stage.spef
  dict for {pin arc} $clocked {
    if {$round >= [llength $load_index($pin)]} continue
    lassign $arc related edge
    set port [get_ports $pin]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "Early arcs: no $rf path to $pin"
      }
      set end [lindex $ends 0]
      set clock [get_property $end startpoint_clock]
      set sources [lmap source [get_property $clock sources] {get_full_name $source}]
      set points [get_property $end points]
      if {[get_property [get_property [lindex $points 0] pin] is_port] || $related ni $sources} {
        error "Early arcs: the earliest $rf path to $pin is not launched by $related"
      }
      set launch [$clock time [expr {$edge eq "rising" ? "rise" : "fall"}]]
      set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
      set slew [get_property $port slew_min_$rf]
      if {$round < 0} {
        set unloaded($pin,$rf) [list $delay $slew]
      } else {
        lappend early($pin,$rf) [list [lindex $load_index($pin) $round] \
          [expr {[lindex $load_index($pin) $round] - $pin_capacitance($pin)}] $delay $slew]
      }
    }
  }
}

# Extrapolation below the pin capacitance
foreach key [array names early] {
  set points {}
  foreach point $early($key) {
    lassign $point index load delay slew
    if {$load < 0.0} {
      set above_load 0.0
      foreach candidate $early($key) {
        if {[lindex $candidate 1] > 0.0} {
          lassign $candidate - above_load above_delay above_slew
          break
        }
      }
      if {$above_load <= 0.0} {
        error "Early arcs: every load index of [lindex [split $key ,] 0] lies below its pin capacitance"
      }
      lassign $unloaded($key) zero_delay zero_slew
      set delay [expr {$zero_delay + ($above_delay - $zero_delay) * $load / $above_load}]
      set slew [expr {max(0.0, $zero_slew + ($above_slew - $zero_slew) * $load / $above_load)}]
    }
    lappend points [list $index $load $delay $slew]
  }
  set early($key) $points
}

# Model with both arcs
# The early arc is written as two groups, one for each output transition. OpenSTA maps a group
# that matches another in pins, type and transitions onto the first one, so an early group
# with both transitions would time exactly as the late one. No early figure may exceed the late
# one at the same index, so that setup at a top stays as the late arc gives it. Every delay is
# written 0.1 ps early and rounded down, because a top interpolates between the loads of the
# index, and on the placed views of 4_cts that put two outputs 1 fs behind the block at FF.
proc early_values {key column late} {
  global early unloaded
  if {![info exists early($key)]} {
    set values [list [lindex $unloaded($key) [expr {$column - 2}]]]
  } else {
    set values [lmap point $early($key) {lindex $point $column}]
  }
  set late [split $late ","]
  if {[llength $late] != [llength $values]} {
    error "Early arcs: [llength $values] early values for [llength $late] late ones at $key"
  }
  if {$column == 2} {
    return [join [lmap value $values limit $late {format %.5f [expr {floor((min($value, $limit) - 0.1) * 1e5) / 1e5}]}] ","]
  }
  return [join [lmap value $values limit $late {format %.5f [expr {min($value, $limit)}]}] ","]
}

set written {}
set group {}
set early_count 0
foreach line $model_lines {
  regexp {^    (?:pin|bus)\("(.+)"\) \{$} $line -> pin
  if {[regexp {^      timing\(\) \{$} $line]} {
    set group [list $line]
    continue
  }
  if {![llength $group]} {
    lappend written $line
    continue
  }
  lappend group $line
  if {$line ne "      \}"} continue
  lappend written {*}$group
  if {[dict exists $clocked $pin] && [lsearch -regexp $group {timing_type : (rising|falling)_edge;}] >= 0} {
    set header {}
    set tables [dict create]
    set table ""
    foreach group_line [lrange $group 1 end-1] {
      if {[regexp {^        (\w+)\(\w+\) \{$} $group_line -> table]} {
        dict set tables $table [list $group_line]
      } elseif {$table eq ""} {
        lappend header $group_line
      } else {
        if {[regexp {^(\s+values\(")([^"]*)("\);)$} $group_line -> head late tail]} {
          switch $table {
            cell_rise { set group_line $head[early_values $pin,rise 2 $late]$tail }
            cell_fall { set group_line $head[early_values $pin,fall 2 $late]$tail }
            rise_transition { set group_line $head[early_values $pin,rise 3 $late]$tail }
            fall_transition { set group_line $head[early_values $pin,fall 3 $late]$tail }
            default { error "Early arcs: unexpected table $table at $pin" }
          }
        }
        dict lappend tables $table $group_line
        if {$group_line eq "        \}"} {
          set table ""
        }
      }
    }
    foreach direction {rise fall} {
      lappend written "      timing() \{" {*}$header
      foreach table [list cell_$direction ${direction}_transition] {
        if {![dict exists $tables $table]} {
          error "Early arcs: $pin has no $table table"
        }
        lappend written {*}[dict get $tables $table]
      }
      lappend written "      \}"
    }
    incr early_count
  }
  set group {}
}
set handle [open $liberty w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "Early arcs: $early_count outputs in $liberty"
