source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 7_cts

set block [ord::get_db_block]
# diodes ahead of the global route, so that it routes them, and again after the repairs below
source flow/diodes.tcl
place_missing_diodes 0
global_connect

# a run with overflow stops here, since detailed routing would not converge
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/congestion_route.rpt

# antennas, with margin because the router lengthens wires later
if {$antenna_repair} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
  global_connect
}

# repair on the routing estimate, whose wires are longer than placement's, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
# Slew keeps 30% because sign-off's extraction at the slow corner gives up to 24% slower edges than this
# estimate, so that the ECO finds nothing left (a margin of 20 left 13 partition pins over). The scan enable
# is still free here, since repair_design leaves a net under case analysis alone. Wire length is bounded,
# since the estimate hid long nets (a 1.9 mm net from a 2x buffer came out with a 2.4 ns edge).
set design_repair [list -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 30}] -cap_margin 20]
if {[info exists max_wire_length]} { lappend design_repair -max_wire_length $max_wire_length }
repair_design {*}$design_repair
hold_scan_off
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
free_scan
repair_timing -hold -hold_margin $route_hold_margin
legalise_keeping_diodes
place_missing_diodes 0
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
global_connect

estimate_parasitics -global_routing
hold_scan_off
report_worst_slack -max -digits 3
report_tns -digits 3
free_scan
report_worst_slack -min -digits 3

save_stage 8_grt
