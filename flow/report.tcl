source flow/common.tcl
source flow/$::env(LEVEL).tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${stage}_${mode}_$corner

if {$stage ni {5_gplace 6_place}} {
  set ::clock_tree_built 1
  final_block_views
}
read_views $corner
read_db $build/$stage.odb
foreach file $mode_sdc($mode) { uplevel #0 [list source $file] }
set_layers
if {$stage eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "macro [$inst getName] is not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# endpoints this mode leaves untimed, which fail the flow when no mode times them. check_setup also
# lists endpoints that only a set_max_delay bounds, so each one is looked up again.
check_setup -verbose -unconstrained_endpoints > $reports/$name.endpoints
set untimed [open $reports/$name.unconstrained w]
foreach line [split [exec cat $reports/$name.endpoints] \n] {
  if {![regexp {^  (\S+)$} $line -> pin]} continue
  if {[string first / $pin] < 0} {
    report_checks -to [get_ports $pin] -format end > $reports/$name.lookup
  } else {
    report_checks -to [get_pins $pin] -format end > $reports/$name.lookup
  }
  if {[string match "*No paths found*" [exec cat $reports/$name.lookup]]} { puts $untimed "  $pin" }
}
close $untimed
file delete $reports/$name.lookup
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $reports/$name.setup_check
if {[file size $reports/$name.setup_check]} { fail "check_setup in $mode: see $reports/$name.setup_check" }

# timing
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/$name.paths
set summary [open $reports/$name.summary w]
puts $summary [format "%s %s %s %s wns %.3f tns %.3f" $stage $mode $corner \
  [expr {$side eq "max" ? "setup" : "hold"}] \
  [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
close $summary
puts [exec cat $reports/$name.summary]
report_design_area
