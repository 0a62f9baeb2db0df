source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
source flow/eco_procs.tcl
final_block_views
load_stage 9_eco
set_propagated_clock [all_clocks]

# A later round of the ECO runs in a session of its own. In the session of the partition's first round,
# whose reroute is a full global route, the resizer refused the second round's repair (EST-0104,
# inconsistent parasitics state).
set round $::env(ECO_ROUND)
extract_apart 9_eco
if {$round eq "after"} {
  report_state after
  exit
}
report_state round$round

set changed [eco_round $round]
if {$changed} { save_stage 9_eco }
set file [open $build/eco_round.changed w]
puts $file $changed
close $file
