source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 9_eco
source flow/diodes.tcl

# every gate and block pin that needs a diode has one on its net, and how far it stands
report_diodes $reports/diodes.rpt

# hand-off files before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

report_design_area

# Each corner's parasitics are extracted as the sign-off extracts them, with the kit's cut resistances and
# the corner's capacitance scale, in a session of its own. The flat timing, the flat clock check and the
# partition's timing views read them corner by corner.
exec env STAGE=6_final openroad -no_init -no_splash -exit flow/extract.tcl > $reports/extract_6_final.log 2>@1
file rename -force $build/6_final.spef $build/6_final_typ.spef
foreach corner {slow typ fast} {
  if {![file exists $build/6_final_$corner.spef]} { fail "no $corner parasitics in $build" }
}
