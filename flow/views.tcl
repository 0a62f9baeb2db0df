source flow/common.tcl
source flow/$::env(LEVEL).tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_place"}]
if {$stage ni {5_gplace 6_place}} { final_block_views }

# abstract for the top, every layer that the partition uses blocked whole
if {![info exists ::env(CORNER)]} {
  read_views
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.part

  # Every blockage covers the whole die. The occupied box of the routed partition reached 0.145 um past
  # the core on every layer (a via on the track at the core's east edge), so it differed from the placed one,
  # and the die margin would otherwise be open to the top's wires.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  %s %s %s %s ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set file [open $views/$design.lef.part]
  set text [read $file]
  close $file
  set obstruction [string first "\n  OBS" $text]
  if {$obstruction < 0} { fail "abstract without obstructions" }
  set head [string range $text 0 $obstruction]
  set tail [regsub -all {RECT +[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} [string range $text [expr {$obstruction + 1}] end] $die_rect]
  set file [open $views/$design.lef w]
  puts -nonewline $file $head$tail
  close $file
  file delete $views/$design.lef.part
  exit
}

# timing view of one corner, since a session with several gives every view the slow clock-to-output.
# The top drives every port itself, and write_timing_model would add a driving cell to every arc, so none is set.
set corner $::env(CORNER)
read_views $corner
read_db $build/$stage.odb
set ::writing_views 1
if {$stage ni {5_gplace 6_place}} { set ::clock_tree_built 1 }
if {$stage ne "6_place"} {
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
}
read_flow_sdc
set_layers
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
