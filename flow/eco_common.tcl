# BANNED CELL REPLACEMENT

# Replace every banned instance by the pair that flow/fpa/eco.tcl gives for its cell, and write
# one line for each into the replacement list. Placed gates take the old origin, and their
# inverters go beside them for the legaliser to settle. A banned SLVT inverter or buffer takes
# the LVT twin, which has the same footprint.
proc replace_banned_cells {list_path} {
  global banned_replacements banned_slvt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set handle [open $list_path w]
  puts $handle "# banned instance, its cell, then each new instance and its cell"
  set replaced {}
  foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell vt]} continue
    if {$vt eq "SL" && $cell in $banned_slvt} {
      lappend replaced [replace_with_twin $inst ${cell}_ASAP7_75t_L $handle]
      continue
    }
    if {![dict exists $banned_replacements $cell]} continue
    lappend replaced [replace_with_pair $inst $vt $handle]
  }
  close $handle
  return [llength $replaced]
}

# A banned SLVT inverter or buffer becomes a new instance of its LVT twin, of the same name and
# place. Swapping the master in place crashes the timer, which has no Liberty cell for the banned
# master on the updated kit.
proc replace_with_twin {inst twin_name handle} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  $twin setOrient $orient
  $twin setOrigin $x $y
  $twin setPlacementStatus $status
  puts $handle "$name $old_master $name:$twin_name"
  return $twin
}

proc replace_with_pair {inst vt handle} {
  global banned_replacements banned_slvt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$inst getName]
  set old_master [$inst getMaster]
  lassign [dict get $banned_replacements [regsub {_ASAP7_75t_.*} [$old_master getName] {}]] gate_cell inverter_cell
  set gate_master [$db findMaster ${gate_cell}_ASAP7_75t_$vt]
  # The update bans the SLVT INVx1 too, so an SLVT gate takes the LVT inverter.
  set inverter_vt $vt
  if {$vt eq "SL" && $inverter_cell in $banned_slvt} {
    set inverter_vt L
  }
  set inverter_master [$db findMaster ${inverter_cell}_ASAP7_75t_$inverter_vt]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst isPlaced]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block $gate_master ${name}_eco_gate]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_eco_inv]
  set inner [odb::dbNet_create $block ${name}_eco_net]
  dict for {pin net} $nets {
    if {$pin eq "Y"} continue
    if {$net ne "NULL"} {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $inner
  [$inverter findITerm A] connect $inner
  if {[dict get $nets Y] ne "NULL"} {
    [$inverter findITerm Y] connect [dict get $nets Y]
  }
  if {$placed} {
    $gate setOrient $orient
    $gate setOrigin $x $y
    $gate setPlacementStatus PLACED
    $inverter setOrient $orient
    $inverter setOrigin [expr {$x + [$gate_master getWidth]}] $y
    $inverter setPlacementStatus PLACED
  }
  puts $handle "$name [$old_master getName] [$gate getName]:[$gate_master getName] [$inverter getName]:[$inverter_master getName]"
  return $gate
}
