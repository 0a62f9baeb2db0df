# cell area with the scan twins and the repair allowance
set block [ord::get_db_block]
set twins [dict create {*}$scan_masters]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# core from the expected placed area at the target utilisation
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area * $repair_growth + $macro_area) / $utilisation}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set margin_x [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($die_margin / $row_height)}]
puts [format "core %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height $cell_area $macro_area]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks_fixed

# row store by bank
proc find_sram {master pattern} {
  set found {}
  foreach inst [sram_instances $master] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}
set wide_even [find_sram $sram_wide $even_pattern]
set wide_odd [find_sram $sram_wide $odd_pattern]
set narrow_even [find_sram $sram_narrow $even_pattern]
set narrow_odd [find_sram $sram_narrow $odd_pattern]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set wide_width [um [[$wide_even getMaster] getWidth]]
set narrow_width [um [[$narrow_even getMaster] getWidth]]
set sram_height [um [[$wide_even getMaster] getHeight]]

# wide srams on the outer edges, pins towards the core
place_macro -macro_name [$wide_even getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - $sram_height}]]
place_macro -macro_name [$wide_odd getName] -orientation MX -exact \
  -location [list [expr {$site_width * floor(($core_right - $wide_width) / $site_width)}] $core_bottom]

# narrow srams as an island at the centre, pinless edges together
set island_left [expr {$core_left + $site_width * round(($core_width - $narrow_width) / 2 / $site_width)}]
set island_middle [expr {$core_bottom + $row_height * round($core_height / 2 / $row_height)}]
place_macro -macro_name [$narrow_even getName] -orientation MX -exact -location [list $island_left $island_middle]
place_macro -macro_name [$narrow_odd getName] -orientation R0 -exact \
  -location [list $island_left [expr {$island_middle - $sram_height}]]
foreach inst [sram_instances] { $inst setPlacementStatus FIRM }

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# keep-outs where routes turn round the ends of the srams
set island_right [expr {$island_left + $narrow_width}]
set island_bottom [expr {$island_middle - $sram_height}]
set island_top [expr {$island_middle + $sram_height}]
set keepouts [list \
  [list [expr {$island_left - $halo - $keepout}] $island_bottom [expr {$island_left - $halo}] $island_top] \
  [list [expr {$island_right + $halo}] $island_bottom [expr {$island_right + $halo + $keepout}] $island_top] \
  [list [expr {$core_left + $wide_width + $halo}] [expr {$core_top - $sram_height}] \
    [expr {$core_left + $wide_width + $halo + $keepout}] $core_top] \
  [list [expr {[um [[$wide_odd getBBox] xMin]] - $halo - $keepout}] $core_bottom \
    [expr {[um [[$wide_odd getBBox] xMin]] - $halo}] [expr {$core_bottom + $sram_height}]]]
foreach region $keepouts {
  create_blockage -region $region -max_density $keepout_density
}
