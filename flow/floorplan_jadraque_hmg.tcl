# die from the partition row: west region, four partitions with channels, east margin, and the two bands
set block [ord::get_db_block]
set strip [[ord::get_db] findMaster hmg_strip]
set strip_width [um [$strip getWidth]]
set strip_height [um [$strip getHeight]]
set site_width 0.48
set row_height 3.78
set die_width [expr {$site_width * ceil(($west_region + 4 * $strip_width + 3 * $channel + $east_margin) / $site_width)}]
set die_height [expr {$row_height * ceil(($south_band + $strip_height + $north_band) / $row_height)}]
set margin_x [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($die_margin / $row_height)}]
puts [format "die %.2f x %.2f um around partitions of %.2f x %.2f um" $die_width $die_height $strip_width $strip_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks_fixed

# partitions in a row, strip k west of strip k + 1, with channels of whole sites
set row_bottom [expr {$row_height * round($south_band / $row_height)}]
set strip_pitch [expr {$strip_width + $site_width * floor($channel / $site_width + 1e-6)}]
set index 0
foreach name $partitions {
  set x [expr {$site_width * round($west_region / $site_width) + $index * $strip_pitch}]
  place_macro -macro_name $name -orientation R0 -exact -location [list $x $row_bottom]
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# the east margin stays empty, since its rows would lie between the grid's straps
set east_edge [[[$block findInst [lindex $partitions end]] getBBox] xMax]
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] >= $east_edge} { odb::dbRow_destroy $row }
}

# Power intent. read_upf stops at the file's first command (upf_version), so the domains and the isolation
# strategy are entered with the commands that OpenROAD takes, and the clamp check compares the netlist with
# the file's whole isolation list.
create_power_domain PD_AON
create_power_domain PD_MRG -elements $partitions
set_isolation iso_strips -domain PD_MRG -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_enable -isolation_sense high -location parent

# Each partition output runs straight to its clamp. A repair buffer ahead of the clamp would sit on VDD_AON
# with its input floating while VDD_MRG is off.
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
  }
}
