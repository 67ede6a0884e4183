# Edits of a placed or routed database that keep every other cell where it was: the ECO, and
# the timing repair after detailed routing.

# Each instance's master and origin, so that a later edit can tell new, resized and moved cells.
proc record_placement {} {
  set placement {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $placement
}

# Only new and resized cells may move. Every other placed cell is locked while the legaliser
# runs, and released afterwards.
proc legalize_changed_cells {placement} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placement $name]} continue
    if {[lindex [dict get $placement $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# LOAD SLEW
# repair_design judges a net by its driver. A strong driver on a long net can have a fast output
# and slow far loads: in the release 1.1 build a BUFx24 from placement's repair drove 53 loads
# over 28 by 29 um with its own slew at 13 to 28 ps, while its far loads read up to 306 ps at SS
# and 334 ps at FF against Liberty's 320 ps, and repair_design left it as it was. Here every input
# pin's slew is read at the worst corner that the session has loaded. Clock nets are left to the
# clock tree and its own slew stage.
set load_slew_limit 320                   ;# ps, Liberty's max_transition on every input
set load_slew_margin 15                   ;# percent, for the route after the split
set load_slew_buffer BUFx6f_ASAP7_75t_L

# The loads over a slew in ps, as a dict from each net's name to its pins. Prints the worst slew.
proc slow_loads {threshold} {
  set groups {}
  set worst 0
  set worst_pin ""
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] in {CLOCK POWER GROUND}} continue
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq ""} continue
      set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew <= $threshold} continue
      dict lappend groups [get_full_name $net] $pin
    }
  }
  puts [format "Load slew: worst %.1f ps at %s; %d loads on %d nets over %.1f ps" $worst $worst_pin \
    [llength [concat {*}[dict values $groups]]] [dict size $groups] $threshold]
  return $groups
}

# A buffer of master CELL in front of PINS, named NAME_COUNT on the net NAME_net_COUNT, placed at
# the loads' centre or, with HALFWAY set, halfway from the net's old driver to that centre. The
# legaliser places it later. Returns the buffer.
proc buffer_loads {cell pins name count halfway} {
  set old_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  if {$halfway && [llength $old_driver] == 1} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $old_driver]] getLocation] dx dy
  } else {
    set halfway 0
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_$count -net_name ${name}_net_$count
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  if {$halfway} {
    set x [expr {($dx + $x) / 2}]
    set y [expr {($dy + $y) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# On each net, the loads over the limit less the margin move behind a new buffer halfway from the
# driver to their centre, which halves the wire on either side and takes the far loads' wire off
# the driver. Returns the number of buffers added.
proc split_slow_loads {} {
  global load_slew_limit load_slew_margin load_slew_buffer
  set groups [slow_loads [expr {$load_slew_limit * (100 - $load_slew_margin) / 100.0}]]
  set count 0
  dict for {net pins} $groups {
    set buffer [buffer_loads $load_slew_buffer $pins load_slew $count 1]
    puts "Load slew: [llength $pins] loads of $net behind [$buffer getName]"
    incr count
  }
  puts "Load slew: $count buffers added"
  return $count
}
