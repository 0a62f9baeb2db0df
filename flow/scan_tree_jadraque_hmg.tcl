# Scan enable tree, planned from the floorplan: a root buffer in each unit region drives that region's scan
# flops and clock gates, and a trunk along each band, one repeater above or below every partition, drives the
# region roots and the partitions' scan_en pins. The west region hangs on the port buffer. The resizer then
# builds each region's fanout tree and splits the long trunk wires.
# a buffer between the net and some of its loads, whose input pin is returned; the tool may add a number to
# the name, so the buffer is found as the new driver of the first load
proc add_buffer {net pins location name} {
  set patterns {}
  foreach pin $pins { lappend patterns [string map {\\\[ ? \\\] ? \[ ? \] ?} $pin] }
  insert_buffer -buffer_cell $::scan_enable_cell -net [$net getName] -load_pins $patterns -location $location \
    -buffer_name $name -net_name $name
  set load [[ord::get_db_block] findITerm [lindex $pins 0]]
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName]/A }
  }
  fail "scan enable: no buffer ahead of [lindex $pins 0]"
}

proc plan_scan_enable {} {
  global scan_enable partitions
  set block [ord::get_db_block]

  # Buffers that placement kept on the enable go first, so that the port buffer's net holds every load.
  set root ""
  foreach iterm [[[$block findBTerm $scan_enable] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
  }
  if {$root eq ""} { fail "scan enable: no port buffer" }
  set kept {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $kept]} { remove_buffers {*}$kept }
  set net [[$root findITerm X] getNet]

  set regions [unit_regions]
  set members {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set home ""
    foreach region $regions {
      lassign $region name boxes
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set home $name }
      }
      if {$home ne ""} break
    }
    if {$home eq ""} { lappend others $pin } else { dict lappend members $home $pin }
  }

  # one root a region, at the middle of its loads
  set roots {}
  foreach region $regions {
    set name [lindex $region 0]
    if {![dict exists $members $name]} continue
    set pins [dict get $members $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[[$block findITerm $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [um [expr {$sum_x / [llength $pins]}]] [um [expr {$sum_y / [llength $pins]}]]]
    dict set roots $name [add_buffer $net $pins $location scan_enable_$name]
  }

  # trunks from the east end back to the west region, each repeater taking its partition's loads
  set core [$block getCoreArea]
  foreach {band y} [list north [expr {([$core yMax] + [[[$block findInst [lindex $partitions 0]] getBBox] yMax]) / 2}] \
                        south [expr {([$core yMin] + [[[$block findInst [lindex $partitions 0]] getBBox] yMin]) / 2}]] {
    set next ""
    for {set index [expr {[llength $partitions] - 1}]} {$index >= 0} {incr index -1} {
      set strip [$block findInst [lindex $partitions $index]]
      set box [$strip getBBox]
      set pins {}
      if {$next ne ""} { lappend pins $next }
      if {[dict exists $roots $band$index]} { lappend pins [dict get $roots $band$index] }
      if {$band eq "north"} {
        lappend pins [$strip getName]/$scan_enable
        if {$index == 1 && [dict exists $roots align]} { lappend pins [dict get $roots align] }
      }
      set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um $y]]
      set next [add_buffer $net $pins $location scan_enable_${band}_$index]
    }
  }
  puts "scan enable: [dict size $roots] region roots, [llength $others] loads outside the regions left on the port buffer"
}
