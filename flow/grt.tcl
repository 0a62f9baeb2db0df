source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/cts_$design.tcl
source flow/route_$design.tcl
set ::clock_tree_built 1
final_block_views
load_stage 7_cts

set block [ord::get_db_block]
set diodes 0
proc place_diode {prefix net x y} {
  global block antenna_diode diodes
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] ${prefix}_[incr diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # a partition output's net is kept from repair, and the diode is the one cell that may join it
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

# The partitions' abstracts carry no antenna figures, so nets across their edges get a diode at each
# partition input and at each gate that a partition output drives.
if {[llength $blocks]} {
  foreach name $partitions {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        place_diode block_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            place_diode block_diode $net $x $y
          }
        }
      }
    }
  }
  puts "block diodes: $diodes"
  global_connect
  detailed_placement
}

# a run with overflow stops here, since detailed routing would not converge
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/congestion_route.rpt

# antennas, with margin because the router lengthens wires later
if {$antenna_repair} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -diode_only
  global_connect
}

# A level may put a diode beside every gate on an input port's net (the input buffer, or on a few nets hold
# buffers and scan_en's fanout), after the repairs below so that it sits by the last gate. A diode that the
# top puts outside the partition joins the net only above the partition's own wiring, which is then left alone
# with the gate on the lower metals. Legalised where it was put, run 26's diodes landed a median 58 um from
# their gates, since the rows under the north pins are full (up to 100% over 20 x 100 um), and the router
# joined them on Metal4 and Metal5: the strict deck then counted the top's Metal3 against the gate (ratio 288).
# So each gate first gets room for its diode on its right (placement padding), which moves the gate where
# there is room, and the diode goes in that room, to be joined on the lowest metals.
proc place_port_diodes {} {
  global block antenna_diode diodes
  set gates {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend gates [list $load $net] }
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set width [[[ord::get_db] findMaster $antenna_diode] getWidth]
  set sites [expr {int(ceil(double($width) / [$site getWidth]))}]
  set names {}
  foreach gate $gates { lappend names [[[lindex $gate 0] getInst] getName] }
  set_placement_padding -instances [get_cells $names] -right $sites
  detailed_placement
  set_placement_padding -instances [get_cells $names] -right 0
  set far 0
  foreach gate $gates {
    lassign $gate load net
    set box [[$load getInst] getBBox]
    place_diode port_diode $net [$box xMax] [$box yMin]
  }
  detailed_placement
  foreach gate $gates {
    lassign $gate load net
    set box [[$load getInst] getBBox]
    set abutting 0
    foreach iterm [$net getITerms] {
      set dbox [[$iterm getInst] getBBox]
      if {[string match port_diode_* [[$iterm getInst] getName]] && [$dbox yMin] == [$box yMin] &&
          ([$dbox xMin] == [$box xMax] || [$dbox xMax] == [$box xMin])} { set abutting 1 }
    }
    if {!$abutting} { incr far }
  }
  puts "port diodes: $diodes, [llength $gates] gates, $far without a diode abutting them"
}

# repair on the routing estimate, whose wires are longer than placement's, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
# Slew keeps 30% because sign-off's extraction at the slow corner gives up to 24% slower edges than this
# estimate, so that the ECO finds nothing left (a margin of 20 left 13 partition pins over). The scan enable
# is still free here, since repair_design leaves a net under case analysis alone. Wire length is bounded,
# since the estimate hid long nets (a 1.9 mm net from a 2x buffer came out with a 2.4 ns edge).
set design_repair [list -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 30}] -cap_margin 20]
if {[info exists max_wire_length]} { lappend design_repair -max_wire_length $max_wire_length }
repair_design {*}$design_repair
hold_scan_off
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
free_scan
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
if {[info exists port_diodes] && $port_diodes} {
  place_port_diodes
  global_connect
}
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
global_connect

estimate_parasitics -global_routing
hold_scan_off
report_worst_slack -max -digits 3
report_tns -digits 3
free_scan
report_worst_slack -min -digits 3

save_stage 8_grt
