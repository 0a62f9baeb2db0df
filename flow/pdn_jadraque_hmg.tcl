# supply connections: the partitions on VDD_MRG, the top on VDD_AON, one ground; the first rule that matches wins
add_global_connection -net VDD_MRG -inst_pattern {u_strip[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_MRG

# partition pins continue as TopMetal1 drops into the bands: VDD from a TopMetal2 rail in the south
# margin, which carries the VDD_MRG taps, and VSS both ways. These shapes and the ones below are drawn
# before the grid, so that the top's own straps keep clear of them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set switched [$block findNet VDD_MRG]
$switched setSpecial
set core [$block getCoreArea]
set first [[$block findInst [lindex $partitions 0]] getBBox]
set last [[$block findInst [lindex $partitions end]] getBBox]
set rail [list [$first xMin] [dbu [lindex $switched_rail 0]] [$last xMax] [dbu [lindex $switched_rail 1]]]
odb::dbSBox_create [odb::dbSWire_create $switched ROUTED] [$tech findLayer TopMetal2] {*}$rail STRIPE


# x extents of a partition's full-height TopMetal1 pins, in the top's coordinates
proc strap_pins {inst pin} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set outline [$inst getBBox]
  set height [expr {[$outline yMax] - [$outline yMin]}]
  set found {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer || [$box yMax] - [$box yMin] != $height} continue
      lappend found [list [expr {[$outline xMin] + [$box xMin]}] [expr {[$outline xMin] + [$box xMax]}]]
    }
  }
  return $found
}

proc drop_pins {pin net side end} {
  global partitions
  set block [ord::get_db_block]
  set wiring [odb::dbSWire_create [$block findNet $net] ROUTED]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach name $partitions {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    foreach pair [strap_pins $inst $pin] {
      lassign $pair left right
      if {$side eq "south"} {
        odb::dbSBox_create $wiring $layer $left $end $right [$outline yMin] STRIPE
      } else {
        odb::dbSBox_create $wiring $layer $left [$outline yMax] $right $end STRIPE
      }
    }
  }
}
drop_pins VDD VDD_MRG south [lindex $rail 1]
drop_pins VSS VSS south [$core yMin]
drop_pins VSS VSS north [$core yMax]

# TopMetal1 stubs in the south band between the partitions' drops, VDD_AON and VSS in turn. The top's
# TopMetal1 straps keep the pitch that puts a pair in every channel, so under a partition most of them
# meet its drops and are cut, and the band's rails reached TopMetal2 only near the channels (run 18:
# VDD_AON fell from 4 mV at each channel to 14 mV under the middle of each partition). The stubs reach
# 1 um past the core, so that the first row's rail is under them whole, and stop 2 um short of the
# partition, whose abstract blocks TopMetal1 over its whole outline.
proc gap_stubs {nets width clearance} {
  global partitions
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach net $nets { set wiring($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }
  set core [$block getCoreArea]
  set half [dbu [expr {$width / 2.0}]]
  foreach name $partitions {
    set inst [$block findInst $name]
    set outline [$inst getBBox]
    set drops [lsort -integer -index 0 [concat [strap_pins $inst VDD] [strap_pins $inst VSS]]]
    set index 0
    foreach left [lrange $drops 0 end-1] right [lrange $drops 1 end] {
      set net [lindex $nets [expr {$index % [llength $nets]}]]
      incr index
      if {[lindex $right 0] - [lindex $left 1] < 2 * ($half + [dbu $clearance])} continue
      set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
      odb::dbSBox_create $wiring($net) $layer [expr {$centre - $half}] [expr {[$core yMin] - [dbu 1.0]}] \
        [expr {$centre + $half}] [expr {[$outline yMin] - [dbu 2.0]}] STRIPE
    }
  }
}
gap_stubs {VDD_AON VSS} $strap_width 3.0

# TopMetal2 rails across the die that the taps feed: VSS along the north edge with VDD_AON below it, and
# in the south band VSS and VDD_AON above the switched rail. Each is a supply pin. VSS runs as two rails
# side by side at each edge, since the kit asks for slits in TopMetal2 wider than 30 um (Slt.c.TM2).
proc supply_rail {net y0 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set box [list [expr {[$die xMin] + [dbu $::die_margin]}] [dbu $y0] [expr {[$die xMax] - [dbu $::die_margin]}] [dbu $y1]]
  odb::dbSBox_create [odb::dbSWire_create [$block findNet $net] ROUTED] [$tech findLayer TopMetal2] {*}$box STRIPE
  return $box
}
set rail_pins {}
set below [expr {[um [[$block getDieArea] yMax]] - 1.0}]
foreach width $north_vss_rails {
  lappend rail_pins VSS [supply_rail VSS [expr {$below - $width}] $below]
  set below [expr {$below - $width - $rail_spacing}]
}
lappend rail_pins VDD_AON [supply_rail VDD_AON [expr {$below - $north_aon_rail}] $below]
set above [expr {[lindex $switched_rail 1] + $rail_spacing}]
foreach width $south_vss_rails {
  lappend rail_pins VSS [supply_rail VSS $above [expr {$above + $width}]]
  set above [expr {$above + $width + $rail_spacing}]
}
lappend rail_pins VDD_AON [supply_rail VDD_AON $above [expr {$above + $south_aon_rail}]]

# TopMetal2 straps over every supply pin of a partition, on the pin's own net and inside the outline.
# The partition's current climbs its TopMetal1 straps from the south drops, and a strap of TopMetal2 over
# each, joined to it along its length, carries most of it (run 18: VDD_MRG 1.24%, mostly that climb).
proc pin_straps {width} {
  global partitions
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set half [dbu [expr {$width / 2.0}]]
  foreach {pin net} {VDD VDD_MRG VSS VSS} {
    set wiring [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach name $partitions {
      set inst [$block findInst $name]
      set outline [$inst getBBox]
      foreach pair [strap_pins $inst $pin] {
        set centre [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        odb::dbSBox_create $wiring $layer [expr {$centre - $half}] [$outline yMin] \
          [expr {$centre + $half}] [$outline yMax] STRIPE
      }
    }
  }
}
pin_straps $pin_strap_width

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

# partitions: the straps over their pins join them through TopVia2 along their length
define_pdn_grid -name strips -macro -cells hmg_strip -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

# vias where the drops cross a TopMetal2 rail or strap of their own net
define_pdn_grid -name drops -existing
add_pdn_connect -grid drops -layers {TopMetal1 TopMetal2}

# The partitions' abstracts block no TopMetal2, so the top's own TopMetal2 straps are kept out of their
# outlines while the grid is drawn, which leaves the pin straps alone there.
set keepouts {}
foreach name $partitions {
  set outline [[$block findInst $name] getBBox]
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer TopMetal2] \
    [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

foreach {net box} $rail_pins {
  set bterm [lindex [[$block findNet $net] getBTerms] 0]
  if {$bterm eq ""} { fail "no supply pin on $net for its rail" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$box
  $bpin setPlacementStatus FIRM
}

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
