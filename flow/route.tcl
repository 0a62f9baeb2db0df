source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 8_grt

# fill ahead of the router, which then sees the cells' rails. Decap cells break M1.b on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter 64 -verbose 1

save_stage 9_route
