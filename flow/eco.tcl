source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 9_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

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

# The resizer takes no parasitics from a SPEF and so repairs on the library's wire-load model here
# (EST-0027). On the partition that left setup +0.295 ns and hold +0.038 ns once extracted, where
# placement's estimate left -0.093 ns and -0.139 ns, and an estimate from a fresh global route of the
# routed database failed to build one net's tree (RSZ-0074).
remove_fillers
global_route -start_incremental
# margins, since the sign-off extracts the slow corner with maximum RC, 24% slower on the worst slew than here
repair_design -slew_margin 30 -cap_margin 20
hold_scan_off
repair_timing -setup -setup_margin $setup_margin
free_scan
repair_timing -hold -hold_margin $eco_hold_margin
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
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# saved ahead of extraction, which drops the router's patches
save_stage 9_eco

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_state after
