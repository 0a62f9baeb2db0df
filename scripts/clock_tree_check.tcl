set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set insertion_limit 5.1
set skew_limit 0.7
set report $::env(REPORT)

# flat netlist, each partition copy with its own parasitics
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_libs/${master}_$sram_suffix.lib
}
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# clocks as the sign-off modes give them, without derates, so that skew is the tree's own
create_clock -name clk -period 7.142 [get_ports clk]
if {[llength [get_ports -quiet s_axi_aclk]]} {
  create_clock -name aclk -period 14.284 [get_ports s_axi_aclk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -quiet {clk s_axi_aclk}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# every register clock pin and every sram clock pin
set sinks [all_registers -edge_triggered -clock_pins]
set srams [get_pins -hierarchical */A_CLK]
set out [open $report w]
set failures {}
set expected [expr {4 * max(1, [llength $::env(INSTANCES)])}]
if {[llength $srams] != $expected} { lappend failures "[llength $srams] sram clock pins, not $expected" }

set latest 0.0
set earliest 1e9
set missing 0
set seen {}
foreach pin [concat $sinks $srams] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
    incr missing
    puts $out "unclocked [get_full_name $pin]"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  puts $out [format "%-80s %.3f %.3f" [get_full_name $pin] $early $arrival]
  if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
}
close $out

if {$missing} { lappend failures "$missing clock pins see no clock" }
set skew [expr {$latest - $earliest}]
puts [format "%s: %d sinks, %d of them sram clock pins" $corner [dict size $seen] [llength $srams]]
puts [format "%s: insertion %.3f ns at %s (limit %.1f)" $corner $latest $latest_pin $insertion_limit]
puts [format "%s: skew %.3f ns, earliest %s at %.3f (limit %.1f)" $corner $skew $earliest_pin $earliest $skew_limit]
if {$latest > $insertion_limit} { lappend failures [format "insertion %.3f ns over %.1f" $latest $insertion_limit] }
if {$skew > $skew_limit} { lappend failures [format "skew %.3f ns over %.1f" $skew $skew_limit] }
foreach failure $failures { puts "CLOCK FAIL $corner: $failure" }
exit [expr {[llength $failures] > 0}]
