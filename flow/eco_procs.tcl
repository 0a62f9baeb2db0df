# Procedures of the post-route stage (flow/eco.tcl). The incremental ECO's later rounds use them as its
# first round does, and a round can be run on its own from a saved 9_eco database.
source flow/diodes.tcl

# A level may extract as the sign-off does: with the kit's cut resistances and each corner's capacitance
# scale (eco_cut_ohms, eco_corner_cap), so that repair sees the delays that sign-off will read.
proc extract_routing {spef} {
  global platform
  if {[info exists ::eco_cut_ohms]} {
    dict for {layer ohms} $::eco_cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  if {![info exists ::eco_corner_cap]} {
    read_spef $spef
    return
  }
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::eco_corner_cap {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { fail "no capacitance unit in $spef" }
    set name [file rootname $spef]_$corner.spef
    set file [open $name w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $name
  }
}

# An incremental ECO reads parasitics extracted in a session of its own. After an extraction in the same
# session the router read back non-orthogonal segments at the port and partition pins (DRT-1010).
proc extract_apart {stage} {
  global build reports
  exec env STAGE=$stage openroad -no_init -no_splash -exit flow/extract.tcl > $reports/extract_$stage.log 2>@1
  foreach {corner scale} $::eco_corner_cap { read_spef -corner $corner $build/${stage}_$corner.spef }
}

# worst setup and hold slack and the count of electrical violations, kept in eco_state
proc report_state {label} {
  hold_scan_off
  set setup [sta::worst_slack -max]
  puts "$label setup [format %.3f $setup] ns"
  free_scan
  set hold [sta::worst_slack -min]
  puts "$label hold [format %.3f $hold] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_$label.electrical
  set count 0
  set file [open $::reports/eco_$label.electrical]
  foreach line [split [read $file] \n] { if {[string match *VIOLATED* $line]} { incr count } }
  close $file
  puts "$label electrical violations $count"
  set ::eco_state [dict create setup $setup hold $hold electrical $count]
}

# the smallest drive of the same function with four times the strength, or else the strongest
proc next_drive {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} { return "" }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^$stem\\d+\$" [$other getName]]} continue
      set size [lindex [split [$other getName] _] end]
      if {$size > $strength} { lappend sizes $size }
    }
  }
  if {![llength $sizes]} { return "" }
  set sizes [lsort -integer $sizes]
  foreach size $sizes { if {$size >= 4 * $strength} { return $stem$size } }
  return $stem[lindex $sizes end]
}

# Each SRAM's least input edge limit in its slow Liberty (0.5952 ns), against the 1 ns of every other pin
# (Specification, Wire length; set_max_transition in the ports' constraints).
set design_slew_limit 1.0
proc sram_slew_limits {} {
  global sram_masters sram_libs sram_suffix
  set limits {}
  foreach master $sram_masters {
    set file [open $sram_libs/${master}_$sram_suffix(slow).lib]
    set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $file]]
    close $file
    if {![llength $values]} { fail "no max_transition in the slow Liberty of $master" }
    set least {}
    foreach {match value} $values { if {$least eq "" || $value < $least} { set least $value } }
    dict set limits $master $least
  }
  return $limits
}

# A level may size up the driver of every net whose extracted edge reaches eco_slew_sizing (ns) at an input
# pin, or at an SRAM's input the same fraction of its own limit. Global routing's repair sees the estimate,
# on which run 18's top had 2 pins over 0.85 ns, where sign-off found 55 over 1 ns; after the partition's
# port diodes moved its gates, an SRAM's BIST address came out at 0.6165 ns against its 0.5952 ns, from a
# 2x buffer on 550 um. In an incremental ECO the largest of its kind, or a driver whose larger size found no
# gap in an earlier round, drives a buffer beside it.
proc size_slow_drivers {incremental} {
  global eco_slew_sizing eco_slew_buffer design_slew_limit
  set sized 0
  set buffered 0
  set drivers {}
  set fraction [expr {$eco_slew_sizing / $design_slew_limit}]
  set limits [sram_slew_limits]
  set no_gap [no_gap_drivers]
  set least $eco_slew_sizing
  dict for {master limit} $limits { set least [expr {min($least, $fraction * $limit)}] }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $least} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set threshold [expr {[dict exists $limits $master] ? $fraction * [dict get $limits $master] : $eco_slew_sizing}]
    if {$slew <= $threshold} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $drivers [$inst getName]]} continue
    if {[string match eco_slew_* [$inst getName]]} continue
    set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set bigger [next_drive [[$inst getMaster] getName]]
    if {[$inst getName] in $no_gap} { set bigger "" }
    if {$bigger eq "" && $incremental} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $eco_slew_buffer -net [$net getName] -location [list [um $x] [um $y]] \
        -buffer_name eco_slew_[$net getName] -net_name eco_slew_[$net getName]
      dict set drivers [$inst getName] buffered
      incr buffered
      continue
    }
    if {$bigger eq ""} continue
    dict set drivers [$inst getName] $bigger
    replace_cell $cell $bigger
    incr sized
  }
  puts "eco: $sized drivers sized up for edges over $eco_slew_sizing ns"
  if {$incremental} { puts "eco: $buffered nets buffered after a driver of the largest size" }
}

# Cells whose larger size an earlier round could not legalise (legalise_changed), one name a line. The first
# round starts the list empty.
proc no_gap_drivers {} {
  set path $::build/eco_no_gap.txt
  if {![file exists $path]} { return {} }
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] { if {[string trim $line] ne ""} { lappend names [string trim $line] } }
  close $file
  return $names
}

# Opens an incremental global route and notes every cell's master, place and orientation.
proc start_reroute {} {
  global layer_adjustments
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set ::eco_placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Only new and resized cells move. Run 26's ECO sized a nor4_1 in tap FIFO 1 up for setup, and legalising
# it moved it 160 um out of the full rows, so that its two input nets grew from 37 and 20 um to 215 and
# 192 um and their weak drivers gave 1.17 ns edges. A level may set eco_max_move (um) for the first round
# and eco_later_max_move for the later rounds: a resized cell that legalising moves further gets its former
# master back in its former place (max_move below).
proc legalise_changed {{max_move {}}} {
  set block [ord::get_db_block]
  set locked {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_placed [$inst getName]]} continue
    if {[lindex [dict get $::eco_placed [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # Run 31's second round sized up three flops in the tap FIFOs' north bands (sdfrbpq_1 to _2, one site
  # wider), which found no gap with their neighbours locked (DPL-0036). Freeing the unchanged cells around
  # every changed one then moved 107 of them, and the reroute of their 280 nets did not converge (2,119
  # violations after ten iterations). So every cell goes back where it stood, a resized cell that the
  # legaliser names gets its former master back where it was, and a later round buffers its net
  # (no_gap_drivers); then the rest is legalised again. A caller may bound a resized cell's move (max_move,
  # um), past which it is treated in the same way: in a scratch repeat of that round the legaliser moved a
  # resized flop 262 um and a resized buffer 111 um. New cells are not bounded, since with the legaliser's
  # own bound of 40 um three of the round's 17 new buffers found no place. Only a new cell that finds no
  # gap frees the unchanged cells in the 20 um squares around each changed one.
  set bound [expr {$max_move eq "" ? "" : round($max_move * [$block getDbUnitsPerMicron])}]
  set unsized {}
  set new {}
  while 1 {
    utl::teeStringBegin
    set failed [catch detailed_placement]
    set log [utl::teeStringEnd]
    set names {}
    if {$failed} {
      foreach {line name} [regexp -all -inline -line {^\[INFO DPL-0035\]\s+(\S+)\s*$} $log] { lappend names $name }
      if {![llength $names]} { fail "eco: detailed placement failed and named no cell" }
    } elseif {$bound ne ""} {
      foreach inst [$block getInsts] {
        if {![dict exists $::eco_placed [$inst getName]]} continue
        lassign [dict get $::eco_placed [$inst getName]] master x y
        if {$master eq [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] nx ny
        if {abs($nx - $x) + abs($ny - $y) > $bound} { lappend names [$inst getName] }
      }
    }
    if {![llength $names]} break
    dict for {name place} $before {
      set inst [$block findInst $name]
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq $place} continue
      lassign $place x y orient
      $inst setLocation $x $y
      $inst setOrient $orient
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "eco: detailed placement named $name, which the block does not hold" }
      if {![dict exists $::eco_placed $name]} {
        lappend new $name
        continue
      }
      lassign [dict get $::eco_placed $name] master x y orient
      if {$master eq [[$inst getMaster] getName]} { fail "eco: detailed placement named $name, which did not change" }
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend unsized $name
    }
    if {[llength $new]} break
  }
  set file [open $::build/eco_no_gap.txt a]
  foreach name $unsized { puts $file $name }
  close $file
  puts "eco: [llength $unsized] resized cells found no gap and got their former master back: $unsized"
  if {[llength $new]} {
    puts "eco: [llength $new] new cells found no gap: $new"
    puts "eco: [free_neighbours $locked 20] unchanged cells near a changed cell freed for legalising"
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# unchanged cells in the squares of a side (um) around each new or resized cell go back to PLACED
proc free_neighbours {locked radius} {
  set block [ord::get_db_block]
  set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
  set near {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_placed $name] && [lindex [dict get $::eco_placed $name] 0] eq [[$inst getMaster] getName]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} { dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1 }
    }
  }
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    if {![dict exists $near [expr {$x / $reach}],[expr {$y / $reach}]]} continue
    $inst setPlacementStatus PLACED
    incr freed
  }
  return $freed
}

# Only the nets on cells that changed lose their wires, and the incremental global route gives them guides.
proc reroute_touched {round} {
  global reports
  set block [ord::get_db_block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_placed $name] && [dict get $::eco_placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rewired
  }
  puts "eco: round $round, $changed cells new, resized or moved, [dict size $touched] nets touched, $rewired wires removed"
  set mode [expr {$round == 1 ? "w" : "a"}]
  set file [open $reports/eco_touched.txt $mode]
  if {[dict size $touched]} { puts $file [join [lsort [dict keys $touched]] \n] }
  close $file
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  set file [open $reports/eco_touched_guides.txt $mode]
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $file
  return [dict size $touched]
}

# fill, then the detailed route. The top's router held one Metal2 short over its last 20 iterations, at
# 2.5 min each, so a level may set fewer iterations (eco_end_iter); what is left stands in the sign-off's
# routing check.
proc route_detail {} {
  global fill_cells reports
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set end_iter [expr {[info exists ::eco_end_iter] ? $::eco_end_iter : 64}]
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1
}

# Antennas again on the detailed routes, which are longer than the guides: on the partition 6 nets were
# left over the ratio. Diodes go in beside the gates and the router mends only the nets that changed.
proc antenna_rounds {incremental} {
  global antenna_diode reports
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set violators [check_antennas]
    puts "eco: antenna round $round, $violators nets over"
    if {!$violators} break
    remove_fillers
    set existing {}
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 10 -diode_only
    # nets that take a diode are rerouted, so they count as touched
    if {$incremental} {
      set file [open $reports/eco_touched.txt a]
      foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { puts $file [[$iterm getNet] getName] }
        }
      }
      close $file
    }
    route_detail
  }
}

# A later round of the incremental ECO, on the parasitics of the previous round's routes: the slow edges
# and hold misses that its reroute left are repaired, and only the nets on the cells that changed are
# routed again. Setup is repaired only where it is missed. Returns the number of cells that changed; with
# none, nothing is rerouted and the database in memory is not to be saved.
proc eco_round {round} {
  global eco_hold_margin antenna_repair setup_repair_options fill_cells
  remove_fillers
  start_reroute
  size_slow_drivers 1
  if {[dict get $::eco_state setup] < 0} {
    hold_scan_off
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning {*}$setup_repair_options
    free_scan
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  place_missing_diodes 1
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_placed $name] || [lindex [dict get $::eco_placed $name] 0] ne [[$inst getMaster] getName]} { incr changed }
  }
  puts "eco: round $round, $changed cells new or resized"
  if {!$changed} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    return 0
  }
  legalise_changed [expr {[info exists ::eco_later_max_move] ? $::eco_later_max_move : ""}]
  reroute_touched $round
  route_detail
  if {$antenna_repair} { antenna_rounds 1 }
  return $changed
}
