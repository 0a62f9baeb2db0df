source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
source flow/eco_procs.tcl
final_block_views
load_stage 9_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A level may only extract and report. On the top, redrawing every wire after the repairs stalled the router
# for over half an hour in its 15th iteration with 88 violations left, and keeping the untouched wires gave
# 311,458 violations at the first iteration. Its database is saved ahead of extraction, which drops the
# router's patches (8,136 Metal2 minimum-area violations in the sign-off's routing check otherwise).
if {[info exists eco_repair] && !$eco_repair} { save_stage 9_eco }

# An incremental ECO, or one of later rounds, reads parasitics extracted in a session of its own
# (extract_apart). After an extraction in the ECO's session the partition's second round stopped in repair
# (EST-0104, inconsistent parasitics state).
set incremental [expr {[info exists eco_reroute] && $eco_reroute eq "incremental"}]
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
if {$incremental || $rounds > 1} {
  extract_apart 9_route
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_routing $build/9_route.spef
}

report_state before

# A level may only extract and report here (see below), and its routed database then stands as it is
if {[info exists eco_repair] && !$eco_repair} {
  file copy -force $build/9_route.spef $build/9_eco.spef
  report_state after
  exit
}

remove_fillers
file delete -force $build/eco_no_gap.txt
if {$incremental} {
  write_def $build/9_route.def
  start_reroute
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
if {[info exists eco_slew_sizing]} { size_slow_drivers $incremental }
hold_scan_off
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  {*}$setup_repair_options
free_scan
repair_timing -hold -hold_margin $eco_hold_margin

if {$incremental} {
  place_missing_diodes 1
  legalise_changed [expr {[info exists eco_max_move] ? $eco_max_move : ""}]
  reroute_touched 1
} else {
  legalise_keeping_diodes
  place_missing_diodes 0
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

route_detail
if {$antenna_repair} { antenna_rounds $incremental }

# saved ahead of extraction, which drops the router's patches
save_stage 9_eco

# A level may run later rounds (eco_rounds in all), each on the parasitics of the routes before it and
# rerouting only what it changes, until one finds nothing to repair.
proc later_round {round} {
  global build
  exec env ECO_ROUND=$round openroad -no_init -no_splash -exit flow/eco_round.tcl > $build/logs/eco_$round.log 2>@1
}
if {$incremental || $rounds > 1} {
  for {set round 2} {$round <= $rounds} {incr round} {
    later_round $round
    set file [open $build/eco_round.changed]
    set changed [string trim [read $file]]
    close $file
    puts "eco: round $round changed $changed cells"
    if {!$changed} break
  }
  later_round after
  exit
} else {
  extract_routing $build/9_eco.spef
}
report_state after
