source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
final_block_views
load_stage 6_place

# synthesis shares one tie cell among all constant pins, so each pin gets its own beside it
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
estimate_parasitics -placement

# sram clock pins leave the tree builder, which balances them against the registers and so
# clocks them after their capture registers
set block [ord::get_db_block]
foreach {sram gate capture} $sram_feeds {
  foreach pin {A_CLK A_BIST_CLK} { [[$block findInst $sram] findITerm $pin] disconnect }
}

# tree
# IHP's fanout limit of 8 holds on clock nets too, so leaves take seven sinks, which leaves room for the
# antenna diode that global routing may add (a partition leaf came out with nine loads).
set tree_options {}
if {$clock_trunk} {
  source flow/clock_trunk.tcl
  set tree_options [list -clk_nets [join $clock_nets " "] -obstruction_aware]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size 7 -distance_between_buffers $buffer_distance -apply_ndr none {*}$tree_options

# each sram takes its own buffer on its capture gate's clock net, so it is clocked ahead of its capture registers
foreach {sram gate capture} $sram_feeds {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  set inst [$block findInst $sram]
  foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $net }
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  insert_buffer -buffer_cell $sram_clock_buffer -net [$net getName] -load_pins [list $sram/A_CLK $sram/A_BIST_CLK] \
    -location [list [um $x] [um $y]] -buffer_name sram_clkbuf -net_name sram_clk
}
repair_clock_nets

# The tree builder can leave a clock buffer over the fanout limit of 8 (nine sinks on a partition leaf, 16 at
# the top's west branch), so such a net hands its eastern half to a buffer of its driver's size placed among
# them. Bus brackets in the pin names become single-character wildcards, as the pin lookup loses their escapes.
set split 0
for {set pass 0} {$pass < 4} {incr pass} {
  set crowded {}
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= 8 || ![string match clk* [$driver getName]]} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lappend crowded $net $driver $loads
  }
  if {![llength $crowded]} break
  foreach {net driver loads} $crowded {
    set placed {}
    foreach iterm $loads { lappend placed [list [lindex [$iterm getAvgXY] 1] [$iterm getAvgXY] $iterm] }
    set placed [lsort -integer -index 0 $placed]
    set moved [lrange $placed [expr {[llength $placed] / 2}] end]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $moved {
      set iterm [lindex $entry 2]
      lappend pins [string map {\\\[ ? \\\] ? \[ ? \] ?} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [lindex $entry 1] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [um [expr {$sum_x / [llength $moved]}]] [um [expr {$sum_y / [llength $moved]}]]]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] -load_pins $pins -location $location \
      -buffer_name [$driver getName]_split -net_name [$net getName]_split
    incr split
  }
}
puts "clock fanout: $split nets split"

# A register hung straight on a net that also feeds clock buffers sees that net's whole wire: a partition
# register 300 um from its driver got a 168 ps edge at the typical corner (limit 150 ps). Each such register
# gets a buffer of its own beside it.
set lone {}
foreach net [$block getNets] {
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && ![string match clkload* [$inst getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  if {$driver ne "" && [string match clk* [$driver getName]] && $buffers} {
    foreach iterm $registers { lappend lone $net $driver $iterm }
  }
}
foreach {net driver iterm} $lone {
  lassign [$iterm getAvgXY] found x y
  set pin [string map {\\\[ ? \\\] ? \[ ? \] ?} [[$iterm getInst] getName]/CLK]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] -load_pins [list $pin] \
    -location [list [um $x] [um $y]] -buffer_name [$driver getName]_lone -net_name [$net getName]_lone
}
puts "clock: [expr {[llength $lone] / 3}] registers on buffer nets given a buffer each"
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers go in at the head of a net until the arrival that the script measures is no longer
# behind, the first giving the delay of one stage and the rest going in at once.
proc delay_net {net_name cell measure} {
  set stages 0
  set stage_delay 0.0
  set behind [uplevel #0 $measure]
  while {$behind > 0.07 && $stages < 40} {
    set count [expr {$stage_delay > 0.01 ? min(40 - $stages, max(1, round($behind / $stage_delay))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -net $net_name -buffer_name ${net_name}_delay -net_name ${net_name}_delayed
    }
    incr stages $count
    estimate_parasitics -placement
    set previous $behind
    set behind [uplevel #0 $measure]
    # a first stage on a long port net can speed it up, and then the stages go in one by one
    set stage_delay [expr {max(0.0, ($previous - $behind) / $count)}]
  }
  puts [format "%s: %d stages, %.3f ns still behind" $net_name $stages $behind]
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# each sram's buffer chain grows until the sram leads its capture registers by sram_lead
foreach {sram gate capture} $sram_feeds {
  set sram_net [[[[$block findInst $sram] findITerm A_CLK] getNet] getName]
  delay_net $sram_net $clock_root_buffer [list expr "\[mean_pin_arrival \[get_pins {$capture}\]\] - $sram_lead - \[get_property \[get_pins $sram/A_CLK\] arrival_max_rise\]"]
}

# Partitions' registers are clocked their own insertion after the partition pin. The taps of the inner
# partitions wait for the outer ones, and each branch of the top's registers aims at the middle of its
# partition's registers.
if {[llength $blocks]} {
  set block_clock_pins [get_pins -of_objects [get_cells $partitions] -filter "name == clk"]
  source flow/clock_balance.tcl
  set block_insertion [block_mid_insertion]
  proc latest_block_pin {} {
    set latest 0.0
    foreach pin $::block_clock_pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
  }
  foreach net $tap_nets name $partitions {
    delay_net [$net getName] $clock_root_buffer "expr {\[latest_block_pin\] - \[get_property \[get_pins $name/clk\] arrival_max_rise\]}"
  }
  dict for {branch net} $branch_nets {
    set target "\[mean_pin_arrival \[branch_reference $branch\]\]"
    set offset [branch_offset $branch]
    delay_net [$net getName] $clock_root_buffer "expr {$target + $block_insertion + $offset - \[mean_pin_arrival \[get_pins \[dict get \$::branch_pins $branch\]\]\]}"
  }
  puts [format "clk: partition pins at %.3f ns, their registers' middle %.3f ns inside, top registers at %.3f ns" \
    [mean_pin_arrival $block_clock_pins] $block_insertion [mean_clock_arrival clk slow]]
}

# the register file's clock meets the core clock at the registers that pass data between them
foreach {delayed reference} $root_insertion {
  set port [get_full_name [get_property [get_clocks $delayed] sources]]
  set root [[[$block findBTerm $port] getNet] getName]
  delay_net $root $root_delay_cell "expr {\[mean_clock_arrival $reference slow\] - \[mean_clock_arrival $delayed slow\]}"
  puts [format "%s: registers at %.3f ns, %s at %.3f ns" $delayed [mean_clock_arrival $delayed slow] $reference [mean_clock_arrival $reference slow]]
}

report_clock_skew
report_clock_min_period

# setup at the slow corner with scan held off, hold at the fast corner with it free
repair_design
detailed_placement
hold_scan_off
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
detailed_placement
free_scan
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
report_design_area
save_stage 7_cts

# netlist and estimated parasitics for the flat clock check ahead of routing
write_verilog $build/7_cts.v
estimate_parasitics -placement -spef_file $build/7_cts.spef
