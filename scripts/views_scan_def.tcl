set block [ord::get_db_block]
set scan_report $::env(SCAN_REPORT)
set scan_def $views_dir/$design_name.scan.def

# STAGE REPORTS
# The chains are compared with the scan stage's report and with the whole order that it writes
# beside it. Both are fpa's for both levels, since the ECO moves no scan flop and must keep
# fpa's chains.
proc report_rows {path width} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != $width} {
      error "Scan view: cannot read the line of $path: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

set reported [dict create]
foreach row [report_rows $scan_report 7] {
  lassign $row index clock length first last
  dict set reported $index [list $clock $length $first $last]
}

set scan_order [file join [file dirname $scan_report] scan_order.txt]
set ordered [dict create]
foreach row [report_rows $scan_order 3] {
  lassign $row index position flop
  set listed [expr {[dict exists $ordered $index] ? [llength [dict get $ordered $index]] : 0}]
  if {$listed != $position} {
    error "Scan view: $scan_order lists position $position of chain $index out of turn"
  }
  dict lappend ordered $index $flop
}

# TRACING
# The scan path from a net runs through buffers and inverters only. Every scan input and
# scan_out pin that it reaches is returned, and a chain must reach exactly one. A flop's output
# also drives its functional loads, some of them output ports, which are passed over.
proc passes_scan {master} {
  global scan_passing
  if {![dict exists $scan_passing $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    dict set scan_passing $master [expr {[llength $lib_cell] == 1
      && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  return [dict get $scan_passing $master]
}
set scan_passing [dict create]

proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes_scan [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS
set chains {}
set instance_count [llength [$block getInsts]]
set index 0
while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set flops {}
  set net [$in_port getNet]
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      error "Scan view: chain $index reaches [llength $next] scan inputs or outputs after $after"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} break
    if {[llength $flops] > $instance_count} {
      error "Scan view: chain $index runs in a loop"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$object ne "scan_out\[$index\]"} {
    error "Scan view: chain $index ends at $object"
  }
  if {![dict exists $reported $index]} {
    error "Scan view: chain $index is not in $scan_report"
  }
  lassign [dict get $reported $index] clock length first last
  set traced [list [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {$traced ne [list $length $first $last]} {
    error "Scan view: chain $index has length, first and last flop $traced, the scan stage reported [list $length $first $last]"
  }
  if {![dict exists $ordered $index]} {
    error "Scan view: chain $index is not in $scan_order"
  }
  set names [lmap flop $flops {$flop getName}]
  if {[llength $names] != [llength [dict get $ordered $index]]} {
    error "Scan view: chain $index holds [llength $names] flops, $scan_order lists [llength [dict get $ordered $index]]"
  }
  foreach name $names stage_name [dict get $ordered $index] {
    if {$name ne $stage_name} {
      error "Scan view: chain $index holds $name where the scan stage put $stage_name"
    }
  }
  lappend chains [list $index $clock $flops]
  incr index
}
if {$index != [dict size $reported]} {
  error "Scan view: $index chains traced, [dict size $reported] reported by the scan stage"
}

# SCAN DEF
# Element names keep the database's escapes, as in the layout's own DEF.
set handle [open $scan_def w]
puts $handle "VERSION 5.8 ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DESIGN $design_name ;"
puts $handle ""
puts $handle "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock flops
  puts $handle "  - chain_$index"
  puts $handle "    + PARTITION $clock"
  puts $handle "    + START PIN scan_in\[$index\]"
  puts $handle "    + ORDERED"
  foreach flop $flops {
    puts $handle "      [$flop getName] ( IN SI ) ( OUT QN )"
  }
  puts $handle "    + STOP PIN scan_out\[$index\] ;"
}
puts $handle "END SCANCHAINS"
puts $handle ""
puts $handle "END DESIGN"
close $handle
puts "Scan view: [llength $chains] chains in $scan_def"
