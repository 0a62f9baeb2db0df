# unit regions by data flow (Specification, Floorplan): the west region, and the bands north and south of each
# strip, whose segments meet in the middle of the channels. The alignment controller takes the centre of the
# north band. Each entry is a name, its boxes in database units and the unit instances that it holds.
proc unit_regions {} {
  global partitions halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [dbu $halo]
  set strips {}
  foreach name $partitions { lappend strips [[$block findInst $name] getBBox] }
  set first [lindex $strips 0]
  set last [lindex $strips end]
  set centre_west [expr {[[lindex $strips 1] xMax] - [dbu $::align_half_width]}]
  set centre_east [expr {[[lindex $strips 2] xMin] + [dbu $::align_half_width]}]

  set regions {}
  lappend regions [list west [list [list [$core xMin] [$core yMin] [expr {[$first xMin] - $gap}] [$core yMax]]] \
    {u_regfile u_shadow u_command u_power u_bist_seq u_reset_sync u_power_good_sync u_off_request_sync}]
  lappend regions [list align [list [list $centre_west [expr {[$first yMax] + $gap}] $centre_east [$core yMax]]] {u_align}]

  set index 0
  foreach box $strips {
    set west [expr {$index == 0 ? [$box xMin] : ([$box xMin] + [[lindex $strips [expr {$index - 1}]] xMax]) / 2}]
    set east [expr {$box eq $last ? [$box xMax] : ([$box xMax] + [[lindex $strips [expr {$index + 1}]] xMin]) / 2}]
    set north_west [expr {$index == 2 ? $centre_east : $west}]
    set north_east [expr {$index == 1 ? $centre_west : $east}]
    lappend regions [list north$index [list [list $north_west [expr {[$box yMax] + $gap}] $north_east [$core yMax]]] \
      [list u_tap_fifo$index u_clamp_bist$index]]
    lappend regions [list south$index [list [list $west [$core yMin] $east [expr {[$box yMin] - $gap}]]] \
      [list u_out_fifo$index u_clamp_hgt$index u_clamp_scan$index]]
    incr index
  }
  return $regions
}

# cells of one unit, by the instance name that synthesis gives every gate of the unit
proc unit_cells {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $unit.* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Regions are fences, so they only hold global placement. Scan replaces the flops, so they are made after it.
proc hold_units {} {
  set block [ord::get_db_block]
  foreach region [unit_regions] {
    lassign $region name boxes units
    set fence [odb::dbRegion_create $block $name]
    $fence setRegionType EXCLUSIVE
    set room 0.0
    foreach box $boxes {
      odb::dbBox_create $fence {*}$box
      lassign $box x0 y0 x1 y1
      set room [expr {$room + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
    set group [odb::dbGroup_create $fence $name]
    set area 0
    foreach unit $units {
      set cells [unit_cells $unit]
      if {![llength $cells]} { fail "region $name: no cell of $unit" }
      foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    puts [format "region %-7s %8.0f um2 of cells in %8.0f um2" $name $area $room]
  }
}

proc release_units {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  bist_clamps_to_pins
}

# Each BIST clamp goes beside the partition pin that it isolates, just north of the partition, and
# legalisation takes it from there. Placed by wire length, the BIST clamps moved about 550 um west towards
# the sequencer, and the partition's kept output nets reached 1.18 ns edges at the slow corner (run 18).
# The other clamps stay where placement put them, beside their pins in the south band.
proc bist_clamps_to_pins {} {
  global partitions halo
  set block [ord::get_db_block]
  set moved 0
  foreach name $partitions {
    set outline [[$block findInst $name] getBBox]
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![string match u_clamp_bist* [$inst getName]]} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$outline yMax] + [dbu $halo]}]
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "BIST clamps moved to their pins: $moved"
  if {!$moved} { fail "no BIST clamp found on a partition output" }
}

