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

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/9_route.spef
read_spef $build/9_route.spef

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

# The resizer takes no parasitics from a SPEF and so repairs on the library's wire-load model here
# (EST-0027). On the partition that left setup +0.295 ns and hold +0.038 ns once extracted, where
# placement's estimate left -0.093 ns and -0.139 ns, and an estimate from a fresh global route of the
# routed database failed to build one net's tree (RSZ-0074).
remove_fillers
global_route -start_incremental
# the top's clock branches meet the partitions' registers again on the extracted clock tree
if {$clock_trunk} {
  source flow/clock_balance.tcl
  balance_branches $clock_root_buffer
}
# Margins, since the sign-off extracts the slow corner with maximum RC, 24% slower on the worst slew than here.
# The wire-load model cannot see a long wire, so a level may bound wire length.
set design_repair [list -slew_margin 30 -cap_margin 20]
if {[info exists max_wire_length]} { lappend design_repair -max_wire_length $max_wire_length }
repair_design {*}$design_repair
hold_scan_off
repair_timing -setup -setup_margin $setup_margin
free_scan
repair_timing -hold -hold_margin $eco_hold_margin
# Hold repair's delay cells have slow edges: on the partition 13 SRAM inputs were left over their Liberty
# limit of 0.595 ns behind them, so the electrical repair runs once more after it.
repair_design {*}$design_repair
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# Every signal wire goes, and the router draws them again along the new guides. Keeping the wires of
# untouched nets left merged nets with non-orthogonal jumps where a buffer had been (DRT-1010).
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $rewired nets rewired"

# antennas on the new guides, once the old wires are gone
if {$antenna_repair} {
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
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 10 -diode_only
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1
  }
}

# saved ahead of extraction, which drops the router's patches
save_stage 9_eco

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_state after
