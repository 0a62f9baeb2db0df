source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 9_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A level may only extract and report. On the top, redrawing every wire after the repairs stalled the router
# for over half an hour in its 15th iteration with 88 violations left, and keeping the untouched wires gave
# 311,458 violations at the first iteration. Its database is saved ahead of extraction, which drops the
# router's patches (8,136 Metal2 minimum-area violations in the sign-off's routing check otherwise).
if {[info exists eco_repair] && !$eco_repair} { save_stage 9_eco }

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
set incremental [expr {[info exists eco_reroute] && $eco_reroute eq "incremental"}]
proc extract_apart {stage} {
  global build reports
  exec env STAGE=$stage openroad -no_init -no_splash -exit flow/extract.tcl > $reports/extract_$stage.log 2>@1
  foreach {corner scale} $::eco_corner_cap { read_spef -corner $corner $build/${stage}_$corner.spef }
}
if {$incremental} {
  extract_apart 9_route
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_routing $build/9_route.spef
}

proc report_state {label} {
  hold_scan_off
  puts "$label setup [format %.3f [sta::worst_slack -max]] ns"
  free_scan
  puts "$label hold [format %.3f [sta::worst_slack -min]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_$label.electrical
  set count 0
  set file [open $::reports/eco_$label.electrical]
  foreach line [split [read $file] \n] { if {[string match *VIOLATED* $line]} { incr count } }
  close $file
  puts "$label electrical violations $count"
}

report_state before

# A level may only extract and report here (see below), and its routed database then stands as it is
if {[info exists eco_repair] && !$eco_repair} {
  file copy -force $build/9_route.spef $build/9_eco.spef
  report_state after
  exit
}

remove_fillers
if {$incremental} {
  write_def $build/9_route.def
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
# the top's clock branches meet the partitions' registers again on the extracted clock tree
if {$clock_trunk} {
  source flow/clock_balance.tcl
  balance_branches $clock_root_buffer
}
# Setup and hold are repaired on the extracted routing, and the electrical repair stays with global routing.
# The resizer sees no routed wire here: ahead of hold repair it put a 1x buffer beside the driver of a 430 um
# net into an SRAM input (0.82 ns at the sign-off's slow corner), after it on placement's estimate it put 12
# buffers on 16 nets that extraction had found clean, and on the database's global routes it stopped where a
# net's guides missed a pin (RSZ-0074). Every net is then routed globally again. Setup repair only sizes
# cells, since its buffer moves crashed the tool in the global router (signal 11 in getPinGridPositions),
# and without an incremental global route so did sizing (signal 11 in addDirtyNet).
if {!$incremental} { global_route -start_incremental }
# A level may size up the driver of every net whose extracted edge reaches eco_slew_sizing (ns) at an input
# pin, to the smallest drive of the same function with four times the strength, or else the strongest. Global routing's repair
# sees the estimate, on which run 18's top had 2 pins over 0.85 ns, where sign-off found 55 over 1 ns.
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
if {[info exists eco_slew_sizing]} {
  set sized 0
  set buffered 0
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $eco_slew_sizing} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $drivers [$inst getName]]} continue
    if {[string match eco_slew_* [$inst getName]]} continue
    set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set bigger [next_drive [[$inst getMaster] getName]]
    if {$bigger eq "" && $incremental} {
      # the largest of its kind drives a buffer beside it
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
hold_scan_off
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  {*}$setup_repair_options
free_scan
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move, and only the nets on cells that changed lose their wires.
if {$incremental} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed [$inst getName]]} continue
    if {[lindex [dict get $placed [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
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
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets touched, $rewired wires removed"
  set file [open $reports/eco_touched.txt w]
  puts $file [join [lsort [dict keys $touched]] \n]
  close $file
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  set file [open $reports/eco_touched_guides.txt w]
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $file
} else {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

# Every signal wire goes and the router draws them all again along new guides. A level may clear the wires
# ahead of the new global route: on the top, whose nets otherwise stood both as wires and as routes, that
# route left 7 gcells over capacity (1 to 8 tracks each), and the detailed router refuses congested guides
# (DRT-0352). Redrawing only the touched nets (2,703 after 99 resized cells, 9 hold buffers and 15 balance
# stages) met the same refusal.
proc clear_signal_wires {} {
  set rewired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rewired
  }
  puts "eco: $rewired nets rewired"
}
set clear_first [expr {[info exists eco_reroute] && $eco_reroute eq "clear_first"}]
if {$clear_first} { clear_signal_wires }
if {!$incremental} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_eco.rpt
}
global_connect
if {!$clear_first && !$incremental} { clear_signal_wires }

# antennas on the new guides, once the old wires are gone
if {$antenna_repair && !$incremental} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
  global_connect
}

filler_placement $fill_cells
global_connect
check_placement -verbose
# The top's router held one Metal2 short over its last 20 iterations, at 2.5 min each, so a level may set
# fewer; what is left stands in the sign-off's routing check.
set end_iter [expr {[info exists eco_end_iter] ? $eco_end_iter : 64}]
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1

# Antennas again on the detailed routes, which are longer than the guides: on the partition 6 nets were
# left over the ratio. Diodes go in beside the gates and the router mends only the nets that changed.
if {$antenna_repair} {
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
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1
  }
}

# saved ahead of extraction, which drops the router's patches
save_stage 9_eco

if {$incremental} {
  extract_apart 9_eco
} else {
  extract_routing $build/9_eco.spef
}
report_state after
