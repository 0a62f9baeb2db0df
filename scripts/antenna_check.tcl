source flow/common.tcl
source flow/$::env(LEVEL).tcl
read_views slow
read_db $build/6_final.odb
set violations [check_antennas -report_file $reports/antenna_final.rpt]
puts "antenna: $violations nets break the rule"
if {$violations} { exit 1 }
