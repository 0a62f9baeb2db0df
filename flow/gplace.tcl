source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/pins_$design.tcl
load_stage 4_pdn

if {[info exists unit_regions]} {
  source $unit_regions
  hold_units
}

# cells first with pins fixed, then pins by connectivity, then cells again
global_placement -skip_io -density $place_density
place_pins_by_edge
global_placement -density $place_density {*}$placement_modes
if {[info exists unit_regions]} { release_units }

source flow/stitch.tcl

# buffers that timing-driven placement kept, on the grid
global_connect

# congestion at this stage, with the layer adjustments that routing will use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $reports/congestion_gplace.rpt

save_stage 5_gplace
