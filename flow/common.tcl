# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
# the platform's sram liberty gives the read data's load limit in farads, the kit's own copy in pF
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow fast}
set corner_suffix(slow) {slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C}
set corner_suffix(typ) {typ_1p20V_25C}
set sram_suffix(slow) {slow_1p08V_125C}
set sram_suffix(fast) {fast_1p32V_m55C}
set sram_suffix(typ) {typ_1p20V_25C}

set_thread_count $::env(THREADS)

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Up to placement a level reads its partitions' views from the placed partition; from the clock tree on it
# reads the hand-off views of the routed partition, whose clock latency the top's tree is balanced to.
set block_view_folder views
proc final_block_views {} { set ::block_view_folder final }
proc block_views {block} { return [file dirname $::build]/$block/$::block_view_folder }

proc read_views {{corners {}}} {
  global platform tech_lef cell_lef sram_masters sram_libs corner_names corner_suffix sram_suffix
  if {$corners eq ""} { set corners $corner_names }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters { read_lef $platform/lef/$master.lef }
  foreach block $::blocks { read_lef [block_views $block]/$block.lef }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_libs/${master}_$sram_suffix($corner).lib
    }
    foreach block $::blocks { read_liberty -corner $corner [block_views $block]/${block}_$corner.lib }
  }
}

proc set_layers {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc make_tracks_fixed {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_stage {name} {
  global build
  read_views
  read_db $build/$name.odb
  read_flow_sdc
  set_layers
}

# sourced rather than read_sdc, as sign-off does, so that the files share variables
proc read_flow_sdc {} {
  foreach file $::flow_sdc { uplevel #0 [list source $file] }
}

# setup repair sees the mission modes with scan held off, since shift runs at 40 ns and its enable tree
# would otherwise lead every repair. Hold repair frees them again to cover the shift paths.
proc hold_scan_off {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

proc free_scan {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.part
  file rename -force $build/$name.odb.part $build/$name.odb
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc sram_instances {{master *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $name] && [string match $master $name]} { lappend found $inst }
  }
  return $found
}

proc um {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
