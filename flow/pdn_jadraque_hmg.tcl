# supply connections: the partitions on VDD_MRG, the top on VDD_AON, one ground; the first rule that matches wins
add_global_connection -net VDD_MRG -inst_pattern {u_strip[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_MRG

# partition pins continue as TopMetal1 drops into the bands: VDD from a TopMetal2 rail in the south
# margin, which carries the VDD_MRG taps, and VSS both ways; drawn before the grid, so that the top's
# own straps keep clear of them
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set switched [$block findNet VDD_MRG]
$switched setSpecial
set core [$block getCoreArea]
set first [[$block findInst [lindex $partitions 0]] getBBox]
set last [[$block findInst [lindex $partitions end]] getBBox]
set rail [list [$first xMin] [dbu [lindex $switched_rail 0]] [$last xMax] [dbu [lindex $switched_rail 1]]]
odb::dbSBox_create [odb::dbSWire_create $switched ROUTED] [$tech findLayer TopMetal2] {*}$rail STRIPE


proc drop_pins {pin net side end} {
  global partitions
  set block [ord::get_db_block]
  set wiring [odb::dbSWire_create [$block findNet $net] ROUTED]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach name $partitions {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    set height [expr {[$outline yMax] - [$outline yMin]}]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer || [$box yMax] - [$box yMin] != $height} continue
        set left [expr {[$outline xMin] + [$box xMin]}]
        set right [expr {[$outline xMin] + [$box xMax]}]
        if {$side eq "south"} {
          odb::dbSBox_create $wiring $layer $left $end $right [$outline yMin] STRIPE
        } else {
          odb::dbSBox_create $wiring $layer $left [$outline yMax] $right $end STRIPE
        }
      }
    }
  }
}
drop_pins VDD VDD_MRG south [lindex $rail 1]
drop_pins VSS VSS south [$core yMin]
drop_pins VSS VSS north [$core yMax]

set bterm [odb::dbBTerm_create $switched VDD_MRG]
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$rail
$bpin setPlacementStatus FIRM

# top regions: rails, TopMetal1 straps and TopMetal2 straps, pins on TopMetal2
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# VDD_AON reaches the south band only through the west region and the channels, so the TopMetal1 straps
# are wide, and their pitch divides the partition pitch so that a VDD_AON and VSS pair stands in the middle
# of every channel
set second [[$block findInst [lindex $partitions 1]] getBBox]
set strip_pitch [um [expr {[$second xMin] - [$first xMin]}]]
set strap_pitch [expr {$strip_pitch / $straps_per_strip}]
set channel_centre [expr {([um [$first xMax]] + [um [$second xMin]]) / 2}]
set strap_offset [expr {fmod($channel_centre - ($strap_spacing + $strap_width) / 2 - [um [$core xMin]], $strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -nets {VDD_AON VSS} -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $band_strap_width -spacing 8.0 -pitch 40.0 -offset $band_strap_offset -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: TopMetal2 straps of VDD_MRG and VSS dropping onto their TopMetal1 pins
define_pdn_grid -name strips -macro -cells hmg_strip -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid strips -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0 -nets {VDD_MRG VSS}
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

# vias where the drops cross a TopMetal2 rail or strap of their own net
define_pdn_grid -name drops -existing
add_pdn_connect -grid drops -layers {TopMetal1 TopMetal2}

pdngen

# supply taps for the drop analysis
proc edge_strap {net side} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$found eq "" || ($side eq "north" ? $y > [lindex $found 1] : $y < [lindex $found 1])} {
        set found [list [$box xMin] $y [$box xMax]]
      }
    }
  }
  return $found
}
proc taps {net side count} {
  lassign [edge_strap $net $side] left y right
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [um [expr {$left + ($index + 0.5) * ($right - $left) / $count}]] [um $y]]
  }
  return $points
}
set taps [open $reports/supply_taps.txt w]
puts $taps "sources.VDD_AON = \[[join [taps VDD_AON north $supply_taps] {, }]\]"
puts $taps "sources.VDD_MRG = \[[join [taps VDD_MRG south $supply_taps] {, }]\]"
puts $taps "sources.VSS = \[[join [concat [taps VSS north [expr {$supply_taps / 2}]] [taps VSS south [expr {$supply_taps / 2}]]] {, }]\]"
close $taps
