source flow/common.tcl
source flow/$::env(LEVEL).tcl
set views $build/views
file mkdir $views

# abstract for the top, every layer that the partition uses blocked whole
if {![info exists ::env(CORNER)]} {
  read_views
  read_db $build/6_place.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# timing view of one corner, since a session with several gives every view the slow clock-to-output
set corner $::env(CORNER)
read_views $corner
read_db $build/6_place.odb
set ::writing_views 1
read_flow_sdc
set_layers
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
