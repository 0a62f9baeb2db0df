# Antenna diodes that the levels' own antenna repair does not put in. The kit's stricter reading of its antenna
# rules counts a diode, or a driver, only from the metal that joins it, and sees the metal and the gates
# inside the partitions and the SRAMs, which the flow's check_antennas does not. So a diode goes beside:
# - each gate on one of the level's input ports (the level is a hardened block to the one above it);
# - each input pin of a partition, on the level above it;
# - each gate that a partition output drives;
# - each input pin of an SRAM whose net a cell drives (not a tie cell), since the SRAM's own wire takes up
#   to 41% of the limit.
# Repair after the global route adds gates on these nets (hold buffers ahead of a port's input buffer, for
# one), so every stage that adds or moves cells puts in the diodes that are missing.

# a gate's diode counts as beside it when it stands in the same row within this gap (um), and a pin's when it
# stands within this reach (um) of the pin (the partition keeps a halo of 10 um around each SRAM)
set diode_gate_gap 2.0
set diode_pin_reach 25.0

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
}

# a net driven by a tie cell needs no diode
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# a cell input that is no diode and no block pin
proc plain_gate {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && ![is_diode $inst] && ![[$inst getMaster] isBlock]}]
}

# Every place that needs a diode, as {kind iterm net}: kind "gate" wants a diode beside the cell, kind "pin"
# one near the block pin.
proc diode_needs {} {
  global blocks
  set block [ord::get_db_block]
  set needs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
      if {[plain_gate $load]} { lappend needs [list gate $load $net] }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set partition [expr {[$master getName] in $blocks}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        if {![tied_net $net]} { lappend needs [list pin $iterm $net] }
      } elseif {$partition && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[plain_gate $load]} { lappend needs [list gate $load $net] }
        }
      }
    }
  }
  return $needs
}

# the distance (um) from a need to the nearest diode on its net, or -1 when the net has none
proc diode_distance {kind iterm net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set best -1
  if {$kind eq "gate"} {
    set box [[$iterm getInst] getBBox]
  } else {
    lassign [$iterm getAvgXY] found px py
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst]} continue
    set dbox [$inst getBBox]
    if {$kind eq "gate"} {
      set dx [expr {max(0, [$dbox xMin] - [$box xMax], [$box xMin] - [$dbox xMax])}]
      set dy [expr {abs([$dbox yMin] - [$box yMin])}]
      set distance [expr {double($dx + $dy) / $units}]
    } else {
      set cx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
      set cy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
      set distance [expr {double(abs($cx - $px) + abs($cy - $py)) / $units}]
    }
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# the diode beside a gate (diode_gate_gap), or "" when none stands there
proc beside_diode {iterm net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst]} continue
    set dbox [$inst getBBox]
    if {[$dbox yMin] != [$box yMin]} continue
    set dx [expr {max(0, [$dbox xMin] - [$box xMax], [$box xMin] - [$dbox xMax])}]
    if {$dx <= $::diode_gate_gap * $units} { return $inst }
  }
  return ""
}

# Each gate with its diode beside it, and that diode, are locked around a legalising that should not part
# them. A pair with a cell that overlaps another locked cell (a resized gate, say) stays free. Returns the
# locked cells, for unlock_cells.
proc lock_diode_pairs {{except {}}} {
  set pairs [dict create]
  foreach need [diode_needs] {
    lassign $need kind iterm net
    if {$kind ne "gate"} continue
    set gate [$iterm getInst]
    if {[dict exists $except [$gate getName]] || [$gate getPlacementStatus] ne "PLACED"} continue
    set diode [beside_diode $iterm $net]
    if {$diode eq "" || [$diode getPlacementStatus] ne "PLACED"} continue
    dict set pairs [$gate getName] [list $gate $diode]
  }
  set cells [dict create]
  dict for {name pair} $pairs {
    foreach inst $pair { dict lappend cells [$inst getName] $name }
  }
  set boxes {}
  dict for {cell names} $cells {
    set box [[[ord::get_db_block] findInst $cell] getBBox]
    lappend boxes [list [$box yMin] [$box xMin] [$box xMax] $names]
  }
  set parted [dict create]
  set last {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $entry y x0 x1 names
    if {[llength $last] && [lindex $last 0] == $y && $x0 < [lindex $last 2]} {
      foreach name [concat $names [lindex $last 3]] { dict set parted $name 1 }
    }
    if {![llength $last] || [lindex $last 0] != $y || $x1 > [lindex $last 2]} { set last $entry }
  }
  set locked {}
  dict for {name pair} $pairs {
    if {[dict exists $parted $name]} continue
    foreach inst $pair {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

# detailed placement with the gates and their diodes beside them locked; if it fails so, it runs again with
# every cell free
proc legalise_keeping_diodes {{except {}}} {
  set locked [lock_diode_pairs $except]
  set failed [catch detailed_placement]
  unlock_cells $locked
  if {$failed} {
    puts "diodes: legalising with [llength $locked] cells of gate and diode pairs locked failed, again with all free"
    detailed_placement
  }
}

proc diode_met {kind distance} {
  if {$distance < 0} { return 0 }
  return [expr {$distance <= ($kind eq "gate" ? $::diode_gate_gap : $::diode_pin_reach)}]
}

# A new diode on the net, at x y (database units), with a name that no cell has yet.
proc add_diode {prefix net x y} {
  global antenna_diode
  set block [ord::get_db_block]
  set index [expr {[info exists ::diode_index($prefix)] ? $::diode_index($prefix) : 0}]
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set ::diode_index($prefix) [expr {$index + 1}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] ${prefix}_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # a partition output's net is kept from repair, and a diode is the one cell that may join it
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  return $inst
}

proc diode_prefix {kind iterm} {
  if {$kind eq "gate"} { return gate_diode }
  if {[[[$iterm getInst] getMaster] getName] in $::blocks} { return block_diode }
  return sram_diode
}

# Puts a diode where one is missing. In an incremental ECO (legalise_changed, with the cells before the
# round in eco_placed) the new diodes stand where they are put, and the caller's legalising of new cells
# places them. Otherwise each gate first gets room on its right (placement padding), which moves it where
# there is room, and its diode goes in that room, to be joined on the lowest metals: legalised where they
# are put, diodes land far from gates in full rows, such as those under the partition's north pins, and the
# router then joins them on the upper metals.
proc place_missing_diodes {incremental} {
  if {$incremental} { return [serve_diodes 1] }
  # Legalising the room for one diode can push a full row along and part another gate from its diode, when
  # the pairs could not stay locked, so the full mode repeats until a pass finds nothing missing.
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set served [serve_diodes 0]
    incr total $served
    if {!$served} break
  }
  if {$served} { puts "diodes: $served still missing after four passes" }
  return $total
}

proc serve_diodes {incremental} {
  set missing {}
  foreach need [diode_needs] {
    lassign $need kind iterm net
    set distance [diode_distance $kind $iterm $net]
    # A block pin is served only when its net has no diode: the rows before the SRAMs' pins are full, so
    # that a second diode lands as far from the pin as the first and only lengthens the net. An incremental
    # ECO serves a gate only when it added or resized the gate, so that a diode that legalising put far does
    # not bring another in every round; a resized gate is served even with its diode beside it, since
    # legalising may move it away from its diode, which stays locked.
    if {$incremental && $kind eq "gate"} {
      set name [[$iterm getInst] getName]
      set unchanged [expr {[dict exists $::eco_placed $name] &&
        [lindex [dict get $::eco_placed $name] 0] eq [[[$iterm getInst] getMaster] getName]}]
      if {$unchanged && $distance >= 0} continue
      lappend missing $need
      continue
    }
    if {[diode_met $kind $distance]} continue
    if {$distance >= 0 && $kind eq "pin"} continue
    lappend missing $need
  }
  set gates {}
  foreach need $missing {
    lassign $need kind iterm
    if {$kind eq "gate"} { dict set gates [[$iterm getInst] getName] [$iterm getInst] }
  }
  if {!$incremental && [dict size $gates]} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set width [[[ord::get_db] findMaster $::antenna_diode] getWidth]
    set sites [expr {int(ceil(double($width) / [$site getWidth]))}]
    # padding set on the database's cells, since names with brackets do not pass get_cells
    dict for {name inst} $gates { dpl::set_padding_inst $inst 0 $sites }
    legalise_keeping_diodes $gates
    dict for {name inst} $gates { dpl::set_padding_inst $inst 0 0 }
  }
  set added [dict create gate 0 pin 0]
  foreach need $missing {
    lassign $need kind iterm net
    if {$kind eq "gate"} {
      set box [[$iterm getInst] getBBox]
      add_diode [diode_prefix $kind $iterm] $net [$box xMax] [$box yMin]
    } else {
      lassign [$iterm getAvgXY] found x y
      add_diode [diode_prefix $kind $iterm] $net $x $y
    }
    dict incr added $kind
  }
  # the gates just served and their new diodes are left free, since the diodes are not yet legal
  if {!$incremental && [llength $missing]} { legalise_keeping_diodes $gates }
  puts "diodes: [dict get $added gate] added beside gates, [dict get $added pin] beside block pins"
  return [llength $missing]
}

# Counts the needs by kind: met, far (a diode on the net, further away), and without any diode on the net,
# which fails the stage. Writes each need that is not met to the report.
proc report_diodes {report} {
  set counts [dict create]
  set lines {}
  foreach need [diode_needs] {
    lassign $need kind iterm net
    set distance [diode_distance $kind $iterm $net]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$distance < 0} {
      dict incr counts $kind,none
      lappend lines "$kind $name net [$net getName]: no diode on the net"
    } elseif {[diode_met $kind $distance]} {
      dict incr counts $kind,met
    } else {
      dict incr counts $kind,far
      lappend lines [format "%s %s net %s: nearest diode %.2f um" $kind $name [$net getName] $distance]
    }
  }
  set summary {}
  foreach kind {gate pin} {
    set row {}
    foreach state {met far none} {
      lappend row "$state [expr {[dict exists $counts $kind,$state] ? [dict get $counts $kind,$state] : 0}]"
    }
    lappend summary "$kind: [join $row {, }]"
  }
  set file [open $report w]
  puts $file [join $summary \n]
  if {[llength $lines]} { puts $file [join $lines \n] }
  close $file
  puts "diodes: [join $summary {; }]"
  set bare 0
  foreach kind {gate pin} { if {[dict exists $counts $kind,none]} { incr bare [dict get $counts $kind,none] } }
  if {$bare} { fail "diodes: $bare needs without a diode on their net, see $report" }
}
