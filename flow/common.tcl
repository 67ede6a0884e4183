# TECHNOLOGY

proc read_technology {} {
  global tech_dir repair_vts macro_masters
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }

  # Cell libraries go first, so that the session's units are the kit's ps and fF. Some kit
  # files carry a timing group on an output pin, which OpenSTA reports and ignores.
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $repair_vts {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner $tech_dir/$tag/asap7sc7p5t_${group}_${vt}_$tag.lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $tech_dir/$tag/$macro.lib
    }
  }
}

proc set_layer_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform's clock estimate assumes 51 ohm/um. The tree is routed on M5 and up, at 19.
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# STAGES

proc load_stage {stage} {
  global flow_dir cell_padding
  read_technology
  read_db $flow_dir/$stage.odb
  set_placement_padding -global -right $cell_padding
  read_constraints
  set_layer_parasitics
  apply_dont_use
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
}

# CONSTRAINT CHECKS

# Every object that the SDC names must exist, so a warning while it is read stops the flow.
proc read_constraints {} {
  global flow_sdc
  sta::redirect_string_begin
  set failed [catch {read_sdc $flow_sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $output]
  if {$warnings} {
    error "Constraints: $warnings warnings while reading $flow_sdc"
  }
}

# check_setup must be clean, except that the asynchronous reset pins have no input delay and their
# synchronizers' first stages no clocked check. Each of those must be bounded by set_max_delay.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set problems 0
  set kind ""
  set allowed {"input ports missing set_input_delay" "input port missing set_input_delay" "unconstrained endpoints" "unconstrained endpoint"}
  foreach line [split $output "\n"] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
      if {$kind ni $allowed} {
        puts "Constraints: $line"
        incr problems
      }
      continue
    }
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name] || $kind eq ""} {
      puts "Constraints: unexpected check_setup line: $line"
      incr problems
      continue
    }
    if {$kind ni $allowed} continue
    set port [get_ports -quiet $name]
    set endpoint [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    if {![llength $endpoint]} {
      puts "Constraints: $name is neither a port nor a pin"
      incr problems
      continue
    }
    set direction [expr {[string match "input port*" $kind] ? "-from" : "-to"}]
    sta::redirect_string_begin
    set failed [catch {report_checks $direction $endpoint -path_delay max} message]
    set report [sta::redirect_string_end]
    if {$failed || ![string match "*max_delay*" $report]} {
      puts "Constraints: $name is not bounded ($kind)"
      incr problems
    }
  }
  if {$problems} {
    error "Constraints: $problems problems in check_setup"
  }
}

# MACRO AND SUPPLY CHECKS

# Every macro must be fixed, upright (R0 or MY), on the manufacturing grid, inside the core and
# clear of the other macros and of the hard placement blockages.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is [$inst getOrient], not upright"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name is not inside the core"
    }
    foreach keepout $keepouts {
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend problems "$name overlaps the keep-out"
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend problems "no macros found"
  }
  foreach problem $problems {
    puts "Macros: $problem"
  }
  if {[llength $problems]} {
    error "Macros: [llength $problems] illegal placements"
  }
}

# Every supply pin must sit on a supply net of its own kind, and each net must pass the grid check.
proc check_supplies {nets} {
  set problems 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$problems < 20} {
          puts "Supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr problems
      }
    }
  }
  if {$problems} {
    error "Supplies: $problems unconnected supply pins"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# SCAN

# Swap every DFFHQN flop for the SDFH scan flop of the same drive and Vt. Both have only QN, so
# the data path keeps its polarity. The kit's scan_replace crashes on ASAP7, so this is done in odb.
# Until the chains are stitched, each scan input loops back from the flop's own QN. That holds
# the flop's place in a chain without the tie cell per flop that stitching would remove again.
proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  return $count
}

# FLOORPLAN

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}


# Remove the row sites that overlap a box (in DBU), keeping the pieces on either side.
proc remove_rows_in {box} {
  lassign $box box_left box_bottom box_right box_top
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_bottom || [$bounds yMin] >= $box_top} continue
    if {[$bounds xMax] <= $box_left || [$bounds xMin] >= $box_right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$bounds xMin]
    set row_right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_left - $row_left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $left_sites $site_width
    }
    set east_start [expr {$row_left + int(ceil(double($box_right - $row_left) / $site_width)) * $site_width}]
    set right_sites [expr {($row_right - $east_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

proc find_macros {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Place macros as pairs that face each other across a pin channel, west to east from x_start
# (um), with their tops at y_top. The west macro of a pair is mirrored so that its M4 pins face
# east, and neighbouring pairs abut back to back.
proc place_macro_pairs {insts x_start y_top channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x $x_start
  set index 0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x [snap_down [expr {$y_top - $height}] $::macro_pin_pitch]] -orientation $orient
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 0.0)}]
    incr index
  }
  return $x
}

# Spread pins evenly over a stretch of one die edge (um), in the order given, on the layer's
# routing tracks. Horizontal layers take the west and east edges.
proc spread_pins {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] offset lines pitch
  } else {
    lassign [$grid getGridPatternY 0] offset lines pitch
  }
  set offset [expr {double($offset) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set length [expr {4 * $width}]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / max([llength $names], 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch -- $edge {
      south { set location [list $track [expr {$bottom + $length / 2}]] }
      north { set location [list $track [expr {$top - $length / 2}]] }
      west { set location [list [expr {$left + $length / 2}] $track] }
      east { set location [list [expr {$right - $length / 2}] $track] }
    }
    set size [expr {$edge in {south north} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}


# REPORTS

proc instance_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    CORE_TIELOW - CORE_TIEHIGH { return tie }
  }
  if {[string match DECAP* [$master getName]]} {
    return fill
  }
  return cell
}

# Utilization is counted two ways: cells and macros over the core less the keep-out, as the
# floorplan was sized, and cells, taps and macros over the whole core, as sign-off counts it.
proc report_figures {stage {timing 1}} {
  global flow_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area_unit [expr {double($dbu) * $dbu}]
  set counts [dict create macro 0 tap 0 fill 0 tie 0 cell 0]
  set areas [dict create macro 0.0 tap 0.0 fill 0.0 tie 0.0 cell 0.0]
  set slvt 0
  foreach inst [$block getInsts] {
    set class [instance_class $inst]
    set master [$inst getMaster]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * double([$master getHeight]) / $area_unit}]
    if {$class in {cell tie} && [string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
  set blocked_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set bounds [$blockage getBBox]
    set blocked_area [expr {$blocked_area + [$bounds getDX] * double([$bounds getDY]) / $area_unit}]
  }
  set placed [expr {[dict get $counts cell] + [dict get $counts tie]}]
  set cell_area [expr {[dict get $areas cell] + [dict get $areas tie]}]
  set tap_area [dict get $areas tap]
  set macro_area [dict get $areas macro]

  set figures [list \
    stage $stage \
    placed_cells $placed \
    tie_cells [dict get $counts tie] \
    tap_cells [dict get $counts tap] \
    macros [dict get $counts macro] \
    cell_area_um2 [format %.1f $cell_area] \
    tap_area_um2 [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    keepout_area_um2 [format %.1f $blocked_area] \
    utilization_free_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $blocked_area)}]] \
    utilization_core_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_cells $slvt \
    slvt_pct [format %.2f [expr {$placed ? 100.0 * $slvt / $placed : 0.0}]]]
  if {$timing && [sta::network_is_linked]} {
    lappend figures \
      setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }

  file mkdir $flow_dir/reports
  set handle [open $flow_dir/reports/$stage.figures w]
  foreach {key value} $figures {
    puts [format "%-22s %s" $key $value]
    puts $handle "$key $value"
  }
  close $handle
}

proc report_worst_paths {stage count} {
  global flow_dir
  set report $flow_dir/reports/$stage.paths
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  puts "Worst paths in $report"
}
