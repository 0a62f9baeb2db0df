source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_flow_sdc

# synthesis buffers go, repair sizes the nets again after placement
remove_buffers

source flow/floorplan_$design.tcl

source flow/pins_$design.tcl
place_pins_by_edge

report_design_area
save_stage 2_floorplan
