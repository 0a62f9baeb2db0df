source flow/common.tcl
source flow/$::env(LEVEL).tcl
read_views
read_db $::env(ODB)
read_flow_sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc judge {name passed detail} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

proc box_um {box} { return [format "(%.1f %.1f) (%.1f %.1f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { return $box } }
  return ""
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# pins of a pattern on one edge, optionally within an x span
proc pins_on {patterns edge {span {}}} {
  set wrong {}
  set count 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set box [pin_box $name]
    incr count
    if {$box eq "" || [edge_of $box] ne $edge} { lappend wrong $name; continue }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$span ne "" && ($centre < [lindex $span 0] || $centre > [lindex $span 1])} { lappend wrong $name }
  }
  judge "pins $edge [lindex $patterns 0]" [expr {$count > 0 && ![llength $wrong]}] "$count pins, misplaced: [lrange $wrong 0 4]"
}

# signal routing and supply pin layers
set top_layer [lindex [split $signal_layers -] 1]
set wanted_top [expr {$design eq "hmg_strip" ? "Metal5" : "TopMetal1"}]
set wanted_supply [expr {$design eq "hmg_strip" ? "TopMetal1" : "TopMetal2"}]
judge "signal layers" [expr {$top_layer eq $wanted_top}] "flow routes signals up to $top_layer, plan $wanted_top"
set high_pins {}
set supply_layers {}
set wanted_level [[[ord::get_db_tech] findLayer $wanted_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $wanted_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge "signal pin layers" [expr {![llength $high_pins]}] "pins above $wanted_top: [lrange $high_pins 0 4]"
judge "supply pin layer" [expr {[dict keys $supply_layers] eq $wanted_supply}] "supply pins on [dict keys $supply_layers], plan $wanted_supply"

# macros
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
  judge "orientation [$inst getName]" [expr {[$inst getOrient] in {R0 MX}}] "[$inst getOrient]"
}

if {$design eq "hmg_strip"} {
  # utilisation of cells and srams over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {100.0 * $area / $core_area}]
  judge "utilisation setting" [expr {$utilisation == 0.53}] "flow sizes the core at $utilisation"
  judge "utilisation" [near $used 53.0 3.0] [format "%.1f%% of %.0f x %.0f um" $used [um [$core dx]] [um [$core dy]]]

  # row store: wide srams on the outer edges, narrow pair as an island at the centre
  proc sram {master pattern} {
    foreach inst [sram_instances $master] { if {[string match $pattern [$inst getName]]} { return $inst } }
    return ""
  }
  set wide_even [sram $sram_wide $even_pattern]
  set wide_odd [sram $sram_wide $odd_pattern]
  set narrow_even [sram $sram_narrow $even_pattern]
  set narrow_odd [sram $sram_narrow $odd_pattern]
  judge "srams found" [expr {[llength $macros] == 4 && "" ni [list $wide_even $wide_odd $narrow_even $narrow_odd]}] "[llength $macros] macros"
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set box [$wide_even getBBox]
  judge "wide even sram" [expr {[$wide_even getOrient] eq "R0" && [$box yMax] == [$core yMax] && [$box xMin] < $middle_x - [$box getDX] / 4}] \
    "[$wide_even getOrient] [box_um $box], west part of the north edge in R0"
  set box [$wide_odd getBBox]
  judge "wide odd sram" [expr {[$wide_odd getOrient] eq "MX" && [$box yMin] == [$core yMin] && [$box xMax] > $middle_x + [$box getDX] / 4}] \
    "[$wide_odd getOrient] [box_um $box], east part of the south edge in MX"
  set upper [$narrow_even getBBox]
  set lower [$narrow_odd getBBox]
  set island_x [expr {([$upper xMin] + [$upper xMax]) / 2}]
  judge "narrow island" [expr {[$narrow_even getOrient] eq "MX" && [$narrow_odd getOrient] eq "R0" && [$upper yMin] == [$lower yMax] \
    && [$upper xMin] == [$lower xMin] && [near $island_x $middle_x [dbu 5]] && [near [$upper yMin] $middle_y [dbu 10]]}] \
    "even [$narrow_even getOrient] [box_um $upper], odd [$narrow_odd getOrient] [box_um $lower]"

  # halos: no row within the halo of an sram; keep-outs: partial blockages at the sram ends
  set crowded {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + [dbu $halo] && [$rbox xMax] > [$box xMin] - [dbu $halo] \
        && [$rbox yMin] < [$box yMax] + [dbu $halo] && [$rbox yMax] > [$box yMin] - [dbu $halo]} { lappend crowded [$inst getName] }
    }
  }
  judge "halos" [expr {$halo > 0 && ![llength $crowded]}] "$halo um, rows inside: [lsort -unique $crowded]"
  set partial 0
  foreach blockage [$block getBlockages] { if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial } }
  judge "keep-outs" [expr {$partial >= 4}] "$partial partial blockages"

  # pins: inputs and bist outputs north, heights and scan outputs south, none over the wide sram
  set free [list [[$wide_even getBBox] xMax] [$die xMax]]
  pins_on {clk rst_n tap_* flush cfg_* bist_* scan_en test_mode scan_in*} north $free
  pins_on {hgt_* scan_out*} south [list [$die xMin] [[$wide_odd getBBox] xMin]]
} else {
  # die about 4:1, partitions in a row with plain channels, bands and margins
  set width [um [$die dx]]
  set height [um [$die dy]]
  judge "die" [expr {[near [expr {$width / $height}] 4.0 0.4]}] [format "%.0f x %.0f um" $width $height]
  set strips {}
  foreach name {u_strip0 u_strip1 u_strip2 u_strip3} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend strips $inst }
  }
  judge "partitions" [expr {[llength $strips] == 4}] "[llength $strips] of u_strip0 to u_strip3"
  set previous ""
  set gaps {}
  foreach inst $strips {
    set box [$inst getBBox]
    if {$previous ne ""} {
      lappend gaps [um [expr {[$box xMin] - [$previous xMax]}]]
      judge "row [$inst getName]" [expr {[$box yMin] == [$previous yMin]}] "bottom at [um [$box yMin]] um"
    }
    set previous $box
  }
  judge "channels" [expr {[llength $gaps] == 3 && [tcl::mathfunc::max {*}$gaps] <= 40.0 && [tcl::mathfunc::min {*}$gaps] > 0}] "$gaps um"
  set first [[lindex $strips 0] getBBox]
  set last [[lindex $strips end] getBBox]
  judge "west region" [near [um [$first xMin]] 150 20] "[um [$first xMin]] um"
  judge "east margin" [near [um [expr {[$die xMax] - [$last xMax]}]] 20 10] "[um [expr {[$die xMax] - [$last xMax]}]] um"
  judge "south band" [near [um [$first yMin]] 100 20] "[um [$first yMin]] um"
  judge "north band" [near [um [expr {[$die yMax] - [$first yMax]}]] 120 20] "[um [expr {[$die yMax] - [$first yMax]}]] um"

  # pins by edge: taps above their strips, heights below, clk at the north centre, the rest west
  set index 0
  foreach inst $strips {
    set box [$inst getBBox]
    pins_on tap${index}_* north [list [$box xMin] [$box xMax]]
    pins_on hgt${index}_* south [list [$box xMin] [$box xMax]]
    incr index
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  pins_on clk north [list [expr {$centre - [dbu 50]}] [expr {$centre + [dbu 50]}]]
  pins_on {s_axi_* pwr_* test_mode scan_* rst_n irq} west
}

# scan chains, traced from each scan input through the buffers that repair added
proc reach {net} {
  set ports {}
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list $ports $flops]
}

set chained {}
foreach chain $chains {
  lassign $chain index clock
  set registers [dict create]
  foreach register [all_registers -clock $clock -edge_triggered] { dict set registers [sta::sta_to_db_inst $register] 1 }
  lassign [reach [[$block findBTerm scan_in\[$index\]] getNet]] ports flops
  set length 0
  set clocks {}
  set last ""
  set ends 0
  while 1 {
    if {[lsearch -exact $ports scan_out\[$index\]] >= 0} { set ends 1 }
    if {[llength $flops] != 1 || [dict exists $chained [lindex $flops 0]]} break
    set last [lindex $flops 0]
    dict set chained $last 1
    incr length
    if {![dict exists $registers $last]} { lappend clocks [$last getName] }
    lassign [reach [[$last findITerm Q] getNet]] ports flops
  }
  judge "chain $index" [expr {$ends && $length > 0 && $length <= $chain_limit}] "$length flops on $clock, reaches scan_out\[$index\]: $ends"
  judge "chain $index clock" [expr {![llength $clocks]}] "flops on another clock: [lrange $clocks 0 2]"
  set first_stage 0
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [string map {\\ {}} [$last getName]]]} { set first_stage 1 }
  }
  judge "chain $index end" [expr {!$first_stage}] "ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
}
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained $inst]} { lappend loose [$inst getName] }
}
judge "scan flops chained" [expr {![llength $loose]}] "[llength $loose] scan flops on no chain"

# units in their regions, where the level has them; legalisation and repair may move a cell a little
if {[info exists unit_regions]} {
  source $unit_regions
  set slack [dbu 20.0]
  foreach region [unit_regions] {
    lassign $region name boxes units
    foreach unit $units {
      set cells [unit_cells $unit]
      set outside {}
      foreach inst $cells {
        set place [$inst getBBox]
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$place xMin] >= $x0 - $slack && [$place xMax] <= $x1 + $slack && [$place yMin] >= $y0 - $slack && [$place yMax] <= $y1 + $slack} {
            set inside 1
          }
        }
        if {!$inside} { lappend outside [$inst getName] }
      }
      judge "region $name $unit" [expr {[llength $cells] && ![llength $outside]}] "[llength $cells] cells, [llength $outside] outside: [lrange $outside 0 2]"
    }
  }
}

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
