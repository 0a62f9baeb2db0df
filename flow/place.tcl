source flow/common.tcl
source flow/$::env(LEVEL).tcl
load_stage 5_gplace
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout, the scan enable tree too
buffer_ports -inputs -outputs
if {[info exists scan_enable_tree]} {
  source $unit_regions
  source $scan_enable_tree
  plan_scan_enable
}
repair_design

# legal before timing repair, so that repair sees real wire lengths
detailed_placement
hold_scan_off
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
detailed_placement
free_scan
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# new cells on the grid
global_connect

report_design_area
save_stage 6_place
