source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
load_stage 7_cts

# a run with overflow stops here, since detailed routing would not converge
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/congestion_route.rpt

# antennas, with margin because the router lengthens wires later
if {$antenna_repair} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  global_connect
}

# repair on the routing estimate, whose wires are longer than placement's, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
hold_scan_off
repair_design
repair_timing -setup -setup_margin $setup_margin
free_scan
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
global_connect

estimate_parasitics -global_routing
hold_scan_off
report_worst_slack -max -digits 3
report_tns -digits 3
free_scan
report_worst_slack -min -digits 3

save_stage 8_grt
