# Every gate and block pin that needs an antenna diode (flow/diodes.tcl) has one on its net: a level's
# final database, or with DAMAGE set a copy in memory whose diodes beside one gate on an input port's net
# are taken off that net, which the check must refuse.
source flow/common.tcl
source flow/$::env(LEVEL).tcl
set antenna_diode sg13g2_antennanp
source flow/diodes.tcl
if {[llength $blocks]} { final_block_views }
read_views slow
read_db $build/6_final.odb
set report $::env(REPORT)
if {[info exists ::env(DAMAGE)]} {
  set taken 0
  foreach need [diode_needs] {
    lassign $need kind iterm net
    if {$kind ne "gate"} continue
    foreach other [$net getITerms] {
      if {[is_diode [$other getInst]]} {
        $other disconnect
        incr taken
      }
    }
    puts "damage: $taken diodes taken off [$net getName]"
    break
  }
  if {!$taken} { fail "damage: no diode found to take off" }
}
report_diodes $report
