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

# LONG WIRES ON THE ROUTED LAYOUT
#
# The routed timing stage (flow/route_timing.tcl) works on the router's first pass, and the
# repair passes then route every net again. On the rebuild with the RTL repairs, the setup paths
# to all 64 of the age tracker's head clock-gate enables ran through one net of 82 loads, driven
# by a BUFx8 from placement's repair from 5 to 27 um east of its loads, which lie over 22 by 25 um:
# its wire delay to the far loads was 83 ps on the first pass and 135 ps on the repaired route,
# with 28 fF of wire and 11.2 kohm, and those loads' slew at SS reached 443 ps. After the routed
# timing stage's swaps, setup at SS was -54.3 ps, on those 64 endpoints and no other (record
# "Release 1.1 rebuild"). A cell of a faster Vt does not mend a wire, so here, on the extraction
# of the repaired route, every net whose wire delay from its driver to a load exceeds the limit
# on a path under the setup margin at SS has its loads clustered by location, one cluster for
# every 16 loads or part of 16 (k-means, which sets no cap on a cluster's size), and each cluster
# goes behind a buffer at its centre, driven by the net's driver. A net of 16 loads or fewer
# takes one buffer halfway from its driver to their centre. Hold misses at SS or FF take a delay
# cell each (mend_hold), on this extraction.
#
# Clock sinks get the same reading. On that rebuild, the clock buffer that the timing stage had
# put at the centre of 18 register clock pins of one leaf, on the first pass's estimate, gave them
# 94 to 98 ps of slew at SS on the repaired route, and sign-off's clocks check failed with 69.4 ps
# at TT against 60 ps on those 18 pins and no other. Here the register clock pins over the timing
# stage's limit at SS are clustered by location per net, one cluster for every 6 pins or part of
# 6, in the same way. Where their driver is a buffer, it keeps the cluster nearest to it and each
# other cluster gets a copy of it at the cluster's centre, fed from the driver's input net, so
# that the sinks keep the same number of stages from the root.
#
# Only the new cells are legalised, and only their nets lose their wires. The next stage
# (flow/route_split_route.tcl) routes those nets incrementally, and the routed timing stage
# then judges the result on its own extraction. Make runs flow/extract.tcl on 5_route first.
set split_wire_limit 60                   ;# ps at SS, from a net's driver pin to a load pin
set split_setup_margin 10                 ;# ps at SS, as the routed timing stage's
set split_cluster_size 16                 ;# loads for each cluster in the count of clusters
set split_buffer BUFx4f_ASAP7_75t_L
set split_hold_margin 0                   ;# ps at SS and FF, for mend_hold on this extraction
set clock_slew_limit 60                   ;# ps at SS, rise or fall, as the timing stage's
set clock_cluster_size 6                  ;# clock pins for each cluster in the count of clusters

load_stage 5_route
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
set block [ord::get_db_block]
set routed [record_placement]

# Guides for every net, and the incremental state that marks the nets that the edits touch
set_route_layers
global_route -congestion_iterations 50
global_route -start_incremental

# The signal nets on paths under the margin whose wire to one load takes longer than the limit,
# as a dict from net name to the longest such wire delay in ps.
proc long_wire_nets {} {
  global split_wire_limit split_setup_margin
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $split_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set driver_time ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set driver_time $time
        continue
      }
      if {$driver_time ne "" && $time - $driver_time > $split_wire_limit} {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[[sta::sta_to_db_net $net] getSigType] ni {CLOCK POWER GROUND}} {
          if {![dict exists $nets $name] || [dict get $nets $name] < $time - $driver_time} {
            dict set nets $name [expr {$time - $driver_time}]
          }
        }
      }
      set driver_time ""
    }
  }
  return $nets
}

# Clusters of LOADS, a list of {pin x y}, into COUNT groups by Manhattan distance (k-means). The
# first centre is the load farthest from the driver at DX DY, each next one the load farthest
# from the centres so far, so that the result repeats. Returns a list of pin lists.
proc cluster_loads {loads count dx dy} {
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set best -1
    set best_load ""
    foreach load $loads {
      lassign $load pin x y
      if {$k == 0} {
        set nearest [expr {abs($x - $dx) + abs($y - $dy)}]
      } else {
        set nearest ""
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest > $best} {
        set best $nearest
        set best_load $load
      }
    }
    lappend centres [lrange $best_load 1 2]
  }
  for {set iteration 0} {$iteration < 50} {incr iteration} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load pin x y
      set best_index 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_index $index
        }
        incr index
      }
      lset groups $best_index [concat [lindex $groups $best_index] [list $load]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set result {}
  foreach group $groups {
    if {[llength $group]} {
      set pins {}
      foreach load $group {
        lappend pins [lindex $load 0]
      }
      lappend result $pins
    }
  }
  return $result
}

# LONG WIRES
set long_nets [long_wire_nets]
set buffers 0
set split_report {}
dict for {name delay} $long_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "Long wires: $name has [llength $driver] drivers"
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set count [expr {([llength $loads] + $split_cluster_size - 1) / $split_cluster_size}]
  if {$count < 2} {
    set buffer [buffer_loads $split_buffer [lmap load $loads {lindex $load 0}] long_wire $buffers 1]
    incr buffers
    set line [format "%s %.1f ps, %d loads behind one buffer halfway" $name $delay [llength $loads]]
  } else {
    set sizes {}
    foreach pins [cluster_loads $loads $count $dx $dy] {
      buffer_loads $split_buffer $pins long_wire $buffers 0
      incr buffers
      lappend sizes [llength $pins]
    }
    set line [format "%s %.1f ps, %d loads in clusters of %s" $name $delay [llength $loads] [join $sizes ,]]
  }
  puts "Long wires: $line"
  lappend split_report $line
}
puts "Long wires: [dict size $long_nets] nets, $buffers buffers"

# HOLD
set hold_margin $split_hold_margin
mend_hold

# CLOCK SINKS
# The register clock pins over the limit, as a dict from each net's name to its pins.
proc slow_clock_sinks {} {
  global clock_slew_limit macro_masters
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
    if {$slew <= $clock_slew_limit} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

set clock_copies 0
set clock_report {}
# Nets that lose sinks to a copy of their driver, whose cells stay as they were
set touched_nets {}
dict for {name pins} [slow_clock_sinks] {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$driver_inst getMaster]
  set input [$driver_inst findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    error "Clock sinks: [llength $pins] pins of $name over $clock_slew_limit ps, driven by [$master getName], which is not a buffer"
  }
  lassign [$driver_inst getLocation] dx dy
  set sinks {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend sinks [list $pin $x $y]
  }
  set count [expr {([llength $sinks] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set clusters [cluster_loads $sinks $count $dx $dy]
  # The driver keeps the cluster whose centre is nearest to it.
  set keep 0
  set best ""
  set index 0
  foreach cluster $clusters {
    set cx 0
    set cy 0
    foreach pin $cluster {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set distance [expr {abs($cx / [llength $cluster] - $dx) + abs($cy / [llength $cluster] - $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $index
    }
    incr index
  }
  lappend touched_nets [sta::sta_to_db_net [get_nets $name]]
  set sizes {}
  set index 0
  foreach cluster $clusters {
    lappend sizes [llength $cluster]
    if {$index != $keep} {
      set copy [odb::dbInst_create $block $master clock_copy_$clock_copies]
      set net [odb::dbNet_create $block clock_copy_net_$clock_copies]
      $net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $net
      set cx 0
      set cy 0
      foreach pin $cluster {
        set sink [sta::sta_to_db_pin $pin]
        $sink disconnect
        $sink connect $net
        lassign [[$sink getInst] getLocation] x y
        incr cx $x
        incr cy $y
      }
      $copy setLocation [expr {$cx / [llength $cluster]}] [expr {$cy / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      incr clock_copies
    }
    incr index
  }
  set line [format "%s, %d sinks over %d ps, in clusters of %s, the driver %s keeping cluster %d" \
    $name [llength $pins] $clock_slew_limit [join $sizes ,] [$driver_inst getName] [expr {$keep + 1}]]
  puts "Clock sinks: $line"
  lappend clock_report $line
}
puts "Clock sinks: $clock_copies copies of clock buffers"

legalize_changed_cells $routed
check_placement
global_connect

# Every net on a new, resized or moved cell, and every net that gave sinks to a copy of its
# driver, loses its wires.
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
foreach net $touched_nets {
  dict set dirty_nets [$net getName] $net
}
dict for {name net} $dirty_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
save_stage 5_route_split

set handle [open $flow_dir/reports/5_route_split.changes w]
foreach line $clock_report {
  puts $handle "clock_sinks $line"
}
foreach line $split_report {
  puts $handle "long_wire $line"
}
foreach {key value} [list clock_copies $clock_copies long_wire_nets [dict size $long_nets] buffers $buffers cells_changed $changed \
    nets_unrouted [dict size $dirty_nets]] {
  puts [format "%-22s %s" $key $value]
  puts $handle "$key $value"
}
close $handle
