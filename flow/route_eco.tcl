source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
source flow/after_place.tcl
source flow/fpa/clock.tcl
source flow/routed_edit.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
file mkdir $flow_dir/reports

# The last hold misses of the routed block, mended without a wire.
#
# In the third release run, the routed block's extraction missed hold at FF by 2.8 ps (TNS
# -6.8 ps) on scan inputs whose delay cells the timing stage had placed with 5 ps of margin, and
# met everything else. A new cell would need the router again, whose restart costs a pass of
# about 50 minutes. Here a cell on each failing path gets its slower twin of the same footprint:
# an LVT cell becomes RVT, an SLVT one LVT. The twins have the same outline and pins, so every
# wire stays as routed and the extraction stays valid. A cell is swapped only while every setup
# path through it keeps the floor below at SS. Where no gate of a path has a slower twin, as with
# the RVT inverter between a port register and an address replica that missed by 3.1 ps at FF in
# the first closure build, the launching register takes its own (record "Closure build"). Setup
# misses at SS are mended the other way, by a
# faster twin (RVT to LVT, LVT to SLVT) where hold through the cell keeps its own floor at
# both corners. The ECO level runs this stage too, and the kit update bans some SLVT cells,
# whose masters are missing from its LEF, so those cells keep their Vt. Make names the routed
# stage, 5_route_split_routed on fpa and 5_route on the ECO level, and runs flow/extract.tcl on
# it first.
set routed_hold_margin 5                  ;# ps, at SS and FF
set routed_hold_setup_floor 30            ;# ps of setup at SS through a swapped cell
set routed_setup_margin 10                ;# ps, at SS
set routed_setup_hold_floor 7             ;# ps of hold at SS and FF through a swapped cell
# Each round swaps one cell a path, and on the rebuild with the RTL repairs the fourth round was
# still mending (setup -23.7 ps after extraction, then 243, 193, 84 and 6 endpoints under the
# margin, ending at -0.4 ps), so the rounds go on until one swaps nothing.
set routed_rounds 10

if {![info exists ::env(ROUTED_STAGE)]} {
  error "Routed timing: ROUTED_STAGE is not set"
}
set routed_stage $::env(ROUTED_STAGE)
load_stage $routed_stage
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$routed_stage.spef
}
set db [ord::get_db]
set block [ord::get_db_block]

# A master's twin of the next slower or faster Vt, or "" where it has none.
proc vt_twin {name direction} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $name -> cell vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return ${cell}_ASAP7_75t_[lindex $order $index]
}

# A master's outline and pin shapes, to compare twins.
proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shape
}

# The output pins of each failing path, from the endpoint back towards the launching register,
# by name: a swap rebuilds the timing graph, so no path object outlives it.
proc miss_outputs {path_delay scenes margin} {
  set paths {}
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set outputs {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set outputs [linsert $outputs 0 [get_full_name $pin]]
        }
      }
      lappend paths $outputs
    }
  }
  return $paths
}

# The worst slack of the paths through a pin, or "" where none is timed.
proc slack_through {pin path_delay scene} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay $path_delay -scenes $scene] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}

# The first combinational cell back from each path's endpoint that has a twin and timing to spare
# on the other side takes its twin. Returns the number of cells swapped.
proc swap_on_paths {paths direction} {
  global db block swaps routed_hold_setup_floor routed_setup_hold_floor
  set swapped 0
  foreach outputs $paths {
    foreach pin_name $outputs {
      set pin [get_pins $pin_name]
      # The database spells bus bits with escaped brackets, so the cell is mapped, not looked up.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isSequential] && $direction ne "slower"} continue
      set twin_name [vt_twin [$master getName] $direction]
      if {$twin_name eq ""} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" && $direction eq "faster"} continue
      if {$twin eq "NULL" || [master_shape $twin] ne [master_shape $master]} {
        error "Routed timing: $twin_name is not a twin of [$master getName] in outline and pins"
      }
      if {$direction eq "slower"} {
        set setup [slack_through $pin max slow]
        if {$setup ne "" && $setup < $routed_hold_setup_floor} continue
      } else {
        set spare 1
        foreach scene {slow fast} {
          set hold [slack_through $pin min $scene]
          if {$hold ne "" && $hold < $routed_setup_hold_floor} {set spare 0}
        }
        if {!$spare} continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list [$master getName] $twin_name]
      incr swapped
      break
    }
  }
  return $swapped
}

set swaps {}

# CLOCK BRANCHES
# The tree builder balances on the placement estimate, which reads a long branch to a leaf buffer
# as fast. On the rebuild with the RTL repairs, the register tree's far leaves had 147 to 166 ps
# of input slew at SS on the routed layout, against about 60 ps behind a short branch and 135 ps
# for the next leaf, and the port registers of one of them (clkbuf_leaf_9_clk_regs, 50 um from
# its parent) were clocked 70 ps after the port registers' mean at SS, against sign-off's 55.6 ps
# of port skew. Such a leaf and the buffer that drives its branch take their faster twins, which
# keeps every wire, before the hold and setup rounds judge the new clock arrivals.
set clock_branch_limit 140                ;# ps at SS, rise or fall, at a clock buffer's input
proc swap_clock_buffer {inst} {
  global db swaps
  if {[dict exists $swaps [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  set twin_name [vt_twin [$master getName] faster]
  if {$twin_name eq ""} {
    return 0
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    return 0
  }
  if {[master_shape $twin] ne [master_shape $master]} {
    error "Routed timing: $twin_name is not a twin of [$master getName] in outline and pins"
  }
  $inst swapMaster $twin
  dict set swaps [$inst getName] [list [$master getName] $twin_name]
  return 1
}

set branch_count 0
foreach cell [get_cells -filter "ref_name=~BUF*"] {
  set inst [sta::sta_to_db_inst $cell]
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] ne "CLOCK" || [[$input getNet] getBTerms] ne ""} continue
  set vertex [lindex [[get_pins -of_objects $cell -filter "direction==input"] vertices] 0]
  set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  if {$slew <= $clock_branch_limit} continue
  set swapped [swap_clock_buffer $inst]
  set parent [[$input getNet] getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    incr swapped [swap_clock_buffer [$parent getInst]]
  }
  puts [format "Clock branch: %s at %.1f ps, %d buffers swapped" [$inst getName] $slew $swapped]
  incr branch_count
}
puts "Clock branch: $branch_count slow branches"

# HOLD
for {set round 1} {$round <= $routed_rounds} {incr round} {
  set paths [miss_outputs min {slow fast} $routed_hold_margin]
  puts "Routed hold, round $round: [llength $paths] endpoints under $routed_hold_margin ps"
  set swapped [swap_on_paths $paths slower]
  puts "Routed hold, round $round: $swapped cells swapped to their slower twins"
  if {$swapped == 0} break
}

# SETUP
for {set round 1} {$round <= $routed_rounds} {incr round} {
  set paths [miss_outputs max slow $routed_setup_margin]
  puts "Routed setup, round $round: [llength $paths] endpoints under $routed_setup_margin ps"
  set swapped [swap_on_paths $paths faster]
  puts "Routed setup, round $round: $swapped cells swapped to their faster twins"
  if {$swapped == 0} break
}

set handle [open $flow_dir/reports/5_route_eco.changes w]
dict for {name change} $swaps {
  puts $handle "$name [lindex $change 0] [lindex $change 1]"
}
close $handle
puts "Routed timing: [dict size $swaps] cells swapped in all"

# LOAD SLEW
# Read, not mended: a buffer here would need the router again. The timing stage before the
# router's repair passes (and the ECO stage) splits nets whose loads come within 15% of the limit.
# Each load over Liberty's limit at SS or FF is listed, for sign-off's electrical check to judge.
set handle [open $flow_dir/reports/5_route_eco.load_slew w]
dict for {net pins} [slow_loads $load_slew_limit] {
  puts $handle "$net [llength $pins] [get_full_name [lindex $pins 0]]"
}
close $handle
save_stage 5_route_eco
report_figures 5_route_eco
report_corner_figures 5_route_eco
