source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/route_$design.tcl
final_block_views
set stage $::env(STAGE)
read_views
read_db $build/$stage.odb

# extraction rewrites the routed wires in memory, so it runs in a session of its own and saves nothing
if {[info exists eco_cut_ohms]} {
  dict for {layer ohms} $eco_cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage.spef

# each corner's capacitance scaled by the kit's factor
if {[info exists eco_corner_cap]} {
  set file [open $build/$stage.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $eco_corner_cap {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { fail "no capacitance unit in $build/$stage.spef" }
    set file [open $build/${stage}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}
