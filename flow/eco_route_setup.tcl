source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
file mkdir $flow_dir/reports

# THE ECO'S LAST SETUP MISSES
#
# The routed timing stage (flow/route_eco.tcl) swaps, on the worst path to each endpoint under its
# margin, the first combinational cell back from the endpoint that has a faster twin. On the ECO
# level that walk can find none: the kit update bans the minimum SLVT inverters, so the inverter
# that the ECO adds behind each replaced gate keeps its LVT where it lies on an SLVT path, and a
# launching register never takes a faster twin there. In the rebuild with the RTL repairs the
# ECO's routed layout kept one miss of -8.2 ps at SS after the routed timing stage, a clock gate's
# enable in the age matrix, on a path of SLVT cells from a register and through such an inverter;
# the next path to that enable, from another register, had LVT and RVT cells (record "Release 1.1
# rebuild"). Here each endpoint under the margin gives up to ten paths, and on each the first
# cell back from the endpoint with a faster twin in the updated kit takes it, the launching
# register included, while hold through the cell keeps its floor at SS and FF. A cell that drives
# a clock net is left alone. The twins have the same outline and pins, so every wire stays as
# routed and the extraction stays valid.
set eco_routed_setup_margin 10            ;# ps, at SS
set eco_routed_hold_floor 7               ;# ps of hold at SS and FF through a swapped cell
set eco_routed_paths 10                   ;# paths a failing endpoint
set eco_routed_rounds 10

# The routed stage whose wires 5_route_eco keeps, and whose extraction it reads, is named by make.
if {![info exists ::env(ROUTED_STAGE)]} {
  error "ECO routed setup: ROUTED_STAGE is not set"
}
load_stage 5_route_eco
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$::env(ROUTED_STAGE).spef
}
set db [ord::get_db]

# A master's faster twin (RVT to LVT, LVT to SLVT) in the updated kit, or NULL.
proc faster_twin {master} {
  global db
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> cell vt]} {
    return NULL
  }
  set twin [$db findMaster ${cell}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$twin eq "NULL"} {
    return NULL
  }
  foreach side [list $master $twin] {
    set shape [list [$side getWidth] [$side getHeight]]
    foreach mterm [$side getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    lappend shapes $shape
  }
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    error "ECO routed setup: [$twin getName] is not a twin of [$master getName] in outline and pins"
  }
  return $twin
}

# The output pins of every path under the margin, from the endpoint back, by name.
proc failing_paths {} {
  global eco_routed_setup_margin eco_routed_paths
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $eco_routed_setup_margin \
      -group_path_count 100000 -endpoint_path_count $eco_routed_paths -unique_paths_to_endpoint] {
    set outputs {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set outputs [linsert $outputs 0 [get_full_name $pin]]
      }
    }
    lappend paths $outputs
  }
  return $paths
}

# Whether hold through every output of a cell keeps the floor at SS and FF.
proc hold_spare {cell} {
  global eco_routed_hold_floor
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    foreach scene {slow fast} {
      set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0]
      if {$path_end ne "" && [get_property $path_end slack] < $eco_routed_hold_floor} {
        return 0
      }
    }
  }
  return 1
}

set swaps {}

# CLOCK SINKS OVER THE LIMIT
# The long-wire stage (flow/route_split.tcl) gives a copy of their driver only to the slow clock
# pins of a net that form two clusters or more. On the ECO level of the release 1.1 rebuild, two
# sinks of one gated leaf, 45 um from their BUFx12 driver and the other seven sinks, made up a
# single cluster that the driver kept, and sign-off's clocks check failed on them with 61.1 ps at
# TT against 60 ps (68.9 ps at SS). A copy of the driver at their centre, fed from the driver's
# input net, did mend the slew, but the copies' input wires slowed the whole gated tree and hold
# at FF fell to -26.9 ps (record "Release 1.1 rebuild"). So here the driving buffer of each
# register clock pin over the limit at SS takes its faster twin, before the setup rounds, and the
# setup rounds' hold floor then guards the cells that they swap. The twin has the same outline
# and pins, so every wire stays as routed. Sign-off judges clock slew at TT. On these pins TT read
# 0.87 (fpa) to 0.89 (the ECO level) of SS, so 64 ps at SS stands for about 57 ps at TT; a lower
# bar would also swap a level-2 buffer of the register tree over one sink at 61.0 ps at SS, which
# moves the clock of eleven leaves.
set eco_clock_slew_limit 64               ;# ps at SS, rise or fall
set clock_swaps 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  if {$slew <= $eco_clock_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[dict exists $swaps [$inst getName]]} continue
  set master [$inst getMaster]
  set twin [faster_twin $master]
  if {$twin eq "NULL"} {
    puts [format "ECO clock sinks: %s at %.1f ps, driven by %s, which has no faster twin" \
      [get_full_name $pin] $slew [$master getName]]
    continue
  }
  $inst swapMaster $twin
  dict set swaps [$inst getName] [list [$master getName] [$twin getName] 0]
  incr clock_swaps
  puts [format "ECO clock sinks: %s at %.1f ps, its driver %s from %s to %s" \
    [get_full_name $pin] $slew [$inst getName] [$master getName] [$twin getName]]
}
puts "ECO clock sinks: $clock_swaps clock buffers swapped to their faster twins"

for {set round 1} {$round <= $eco_routed_rounds} {incr round} {
  set paths [failing_paths]
  puts "ECO routed setup, round $round: [llength $paths] paths under $eco_routed_setup_margin ps"
  set swapped 0
  foreach outputs $paths {
    foreach pin_name $outputs {
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      # A cell swapped in this round serves every path through it until the next round's timing.
      if {[dict exists $swaps [$inst getName]]} {
        if {[lindex [dict get $swaps [$inst getName]] 2] == $round} break
        continue
      }
      set clock_driver 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {$clock_driver} continue
      set master [$inst getMaster]
      set twin [faster_twin $master]
      if {$twin eq "NULL" || ![hold_spare $cell]} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list [$master getName] [$twin getName] $round]
      incr swapped
      break
    }
  }
  puts "ECO routed setup, round $round: $swapped cells swapped to their faster twins"
  if {$swapped == 0} break
}

set handle [open $flow_dir/reports/5_route_setup.changes w]
dict for {name change} $swaps {
  puts $handle "$name [lindex $change 0] [lindex $change 1]"
}
close $handle
puts "ECO routed setup: [dict size $swaps] cells swapped in all"
save_stage 5_route_setup
report_figures 5_route_setup
report_corner_figures 5_route_setup
