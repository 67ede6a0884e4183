source flow/fpa/setup.tcl
if {[info exists ::env(FLOW_DIR)]} {set flow_dir $::env(FLOW_DIR)}
if {[info exists ::env(THREADS)]} {set thread_count $::env(THREADS)}
source flow/common.tcl
set_thread_count $thread_count
load_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]

# CHAINS
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk}
set column_width 4.0   ;# um, the serpentine's column inside a half band
set port_buffer BUFx2_ASAP7_75t_L
set port_inverter INVx2_ASAP7_75t_L

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order units {x y flops} as a loop that leaves the west edge along the lower half of their
# band and comes back along the upper half, so that both ends of the chain lie near the west
# pins. Each half is walked in narrow columns, up one column and down the next.
proc serpentine {units column_width} {
  set units [lsort -real -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {east west} {
    set columns {}
    foreach unit $part {
      dict lappend columns [expr {int(floor([lindex $unit 0] / $column_width))}] $unit
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set column [lsort -real -index 1 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      foreach unit $column {
        lappend order {*}[lindex $unit 2]
      }
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# The flop that a synchronizer's first stage feeds, through buffers or inverters only.
proc second_stage {first} {
  set frontier [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  error "Scan: no second stage found behind [$first getName]"
}

# DOMAINS
# Each scan flop joins the chains of the one clock that reaches it, through clock gates too.
set domains [dict create]
set seen [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $seen [$inst getName]]} {
      error "Scan: [$inst getName] is clocked by [dict get $seen [$inst getName]] and $clock"
    }
    dict set seen [$inst getName] $clock
    dict lappend domains $clock $inst
  }
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
    if {![dict exists $seen [$inst getName]]} {
      error "Scan: [$inst getName] is reached by no chain clock"
    }
  }
}

# SYNCHRONIZERS
# A first stage is always followed in its chain by its own second stage, so no chain ends on
# it and its output feeds nothing new in shift.
set pairs [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  if {[string match *_sync.first_stage_reg [$inst getName]]} {
    set second [second_stage $inst]
    if {[dict get $seen [$inst getName]] ne [dict get $seen [$second getName]]} {
      error "Scan: [$inst getName] and [$second getName] are clocked apart"
    }
    dict set pairs [$inst getName] $second
    dict set seconds [$second getName] 1
  }
}
puts "Scan: [dict size $pairs] synchronizers kept in order"

# ORDER
# The flops behind one clock gate stay together in their chain. A link between two gated
# domains needs a hold delay cell for the skew between their trees, and on the release 1.0
# layout 1,766 of the 1,780 delay cells on scan inputs stood on such links. Each gated domain
# is one unit at its centre, its flops in serpentine order, and the flops on the clock's own
# tree are units of their own. Bands are cut by flop count, so a domain may be split between
# two chains, but never between a synchronizer's two stages.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} {
    return ""
  }
  return [$net getName]
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set units {}
  set gated [dict create]
  foreach inst [dict get $domains $clock] {
    if {[dict exists $seconds [$inst getName]]} continue
    set flops [list $inst]
    if {[dict exists $pairs [$inst getName]]} {
      lappend flops [dict get $pairs [$inst getName]]
    }
    set unit [list {*}[center $inst] $flops]
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      lappend units $unit
    } else {
      dict lappend gated $domain $unit
    }
  }
  dict for {domain members} $gated {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend units [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $members $column_width]]
  }
  set units [lsort -real -index 1 $units]

  set indices [lsearch -all $chain_clocks $clock]
  set band_count [llength $indices]
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set band 0
  set band_units {}
  set taken 0
  foreach unit $units {
    lassign $unit x y flops
    while {[llength $flops]} {
      set room [expr {($band + 1) * $flop_count / $band_count - $taken}]
      if {$room < [llength $flops] && [dict exists $pairs [[lindex $flops [expr {$room - 1}]] getName]]} {
        incr room
      }
      if {$room >= [llength $flops] || $band == $band_count - 1} {
        lappend band_units [list $x $y $flops]
        incr taken [llength $flops]
        break
      }
      lappend band_units [list $x $y [lrange $flops 0 [expr {$room - 1}]]]
      incr taken $room
      set flops [lrange $flops $room end]
      dict set chains [lindex $indices $band] [serpentine $band_units $column_width]
      set band_units {}
      incr band
    }
    if {$taken >= ($band + 1) * $flop_count / $band_count && $band < $band_count - 1} {
      dict set chains [lindex $indices $band] [serpentine $band_units $column_width]
      set band_units {}
      incr band
    }
  }
  dict set chains [lindex $indices $band] [serpentine $band_units $column_width]
}

# STITCHING
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set report_lines {}
set stitched 0
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set length [llength $flops]

  # Scan input buffer at the pin
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buffer_$index]
  set in_net [odb::dbNet_create $block scan_chain_${index}_head]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net
  set pin_box [$in_port getBBox]
  $in_buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED

  set previous $in_net
  set wire 0.0
  set last_position [center $in_buffer]
  foreach flop $flops {
    reconnect $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
    set position [center $flop]
    set wire [expr {$wire + abs([lindex $position 0] - [lindex $last_position 0]) + abs([lindex $position 1] - [lindex $last_position 1])}]
    set last_position $position
  }
  incr stitched $length

  # Output driver
  # The port buffer of scan_out is kept and its tie cell removed. Every SDFH stage inverts, so
  # an odd chain gets an inverter here and each chain returns its scan_in bits unchanged.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$out_net getFirstOutput]
  set out_buffer [$driver getInst]
  if {![regexp {^BUF} [[$out_buffer getMaster] getName]]} {
    error "Scan: scan_out\[$index\] is driven by [[$out_buffer getMaster] getName], not its port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
    error "Scan: scan_out\[$index\] is not tied low through its port buffer"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  reconnect $out_buffer A $previous
  set polarity [expr {$length % 2 ? "inverter" : "buffer"}]
  if {$length % 2} {
    $out_buffer swapMaster [$db findMaster $port_inverter]
  }

  set clock [lindex $chain_clocks $index]
  lappend report_lines [format "%d %s %d %s %s %s %.0f" $index $clock $length \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] $polarity $wire]
}
if {$stitched != $scan_flop_count} {
  error "Scan: $stitched flops stitched out of $scan_flop_count"
}

file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/scan_chains.txt w]
puts $handle "# chain clock length first last output_driver wire_um"
foreach line $report_lines {
  puts $line
  puts $handle $line
}
close $handle

# The whole order, scan_in first, for the hand-off's chain view
set handle [open $flow_dir/reports/scan_order.txt w]
puts $handle "# chain position flop"
foreach index [lsort -integer [dict keys $chains]] {
  set position 0
  foreach flop [dict get $chains $index] {
    puts $handle "$index $position [$flop getName]"
    incr position
  }
}
close $handle

# REPAIR AND LEGALIZATION
# The chain heads and tails run to the west pins, so their wires are buffered like any other.
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}

save_stage 3_scan
estimate_parasitics -placement
report_figures 3_scan
