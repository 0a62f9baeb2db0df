yosys -import
source flow/$::env(LEVEL).tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build $::env(BUILD)
file mkdir $build/reports

read_liberty -lib $cell_lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -lib $platform/lib/${master}_slow_1p08V_125C.lib
}

set slang_args [list -D SYNTHESIS --top $design]
if {$keep_units} { lappend slang_args --keep-hierarchy }
foreach module $blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $design

# the elaborated localparams of a black box would reach the netlist, which OpenROAD can't read
foreach module $blackboxes {
  set parameters [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]]
  foreach {match name} $parameters { setparam -unset $name t:$module }
}

# kit cells placed by hand in the rtl (clamps, clock gates, tie-offs) stay as written
setattr -set keep 1 t:sg13g2_*

# delay chains become flops bit by bit, so that every flop keeps its register's name
memory -nowiden -nordff
if {$keep_units} {
  synth -top $design -run :fine
  synth -top $design -run fine:check
} else {
  synth -flatten -top $design -run :fine
  synth -top $design -run fine:
}
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# flops, leaving the stronger flop to the resizer and the scan twins to the scan stage
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt

# logic, by the area script, which gave faster logic than the speed script on this kit
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*} {
  lappend dont_use -dont_use $cell
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $cell_lib -D $clock_period_ps {*}$dont_use
# Each unit's gates take its instance name as a prefix, so that the floorplan can find a unit by query.
# The units are mapped one by one and then flattened.
if {$keep_units} {
  set units [lsearch -all -inline -not [tee -q -s result.string select -list $design/c:u_*] $design/u_strip*]
  flatten -scopename
  foreach unit $units {
    set name [lindex [split $unit /] 1]
    yosys rename -enumerate -pattern "$name._%_" "c:\$*" a:scopename=$name a:scopename=$name.* %u %i
  }
}
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
set all [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set ties [lindex [tee -q -s result.string select -count t:sg13g2_tie*] 0]
set macros [lindex [tee -q -s result.string select -count t:RM_IHPSG13_* t:$blackboxes] 0]
set flops [lindex [tee -q -s result.string select -count t:sg13g2_*df*] 0]
set counts [open $build/reports/synth_cells.txt w]
puts $counts "cells [expr {$all - $buffers - $ties - $macros}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "macros $macros"
close $counts

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part
exec mv $build/1_synth.v.part $build/1_synth.v
