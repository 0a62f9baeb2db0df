source flow/common.tcl
source flow/$::env(LEVEL).tcl
load_stage 3_scan

source flow/pdn_$design.tcl

# every supply pin on a net and every net reaching its pins
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} { fail "$floating supply pins are unconnected" }
foreach net [concat $power_nets $ground_nets] {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

save_stage 4_pdn
