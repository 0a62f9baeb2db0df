source flow/common.tcl
source flow/$::env(LEVEL).tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_place"}]
if {$stage ni {5_gplace 6_place}} { final_block_views }

# abstract for the top, every layer that the partition uses blocked whole
if {![info exists ::env(CORNER)]} {
  read_views
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.part

  # Every blockage covers the whole die. The occupied box of the routed partition reached 0.145 um past
  # the core on every layer (a via on the track at the core's east edge), so it differed from the placed one,
  # and the die margin would otherwise be open to the top's wires.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  %s %s %s %s ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set file [open $views/$design.lef.part]
  set text [read $file]
  close $file
  set obstruction [string first "\n  OBS" $text]
  if {$obstruction < 0} { fail "abstract without obstructions" }
  set head [string range $text 0 $obstruction]
  set tail [regsub -all {RECT +[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} [string range $text [expr {$obstruction + 1}] end] $die_rect]
  set text $head$tail

  # Antenna figures of every signal pin of a partition's final view, so that the top's antenna check sees the gates
  # and diodes inside: gate and diffusion areas from the cells' antenna models, and the partition's own
  # wire on the net, layer by layer (width by length of each shape, vias left out).
  if {$stage eq "6_final" && ![llength $blocks]} {
    foreach lef [list $cell_lef {*}[lmap master $sram_masters { string cat $platform/lef/$master.lef }]] {
      set file [open $lef]
      set cell ""
      foreach line [split [read $file] \n] {
        if {[regexp {^MACRO (\S+)} $line -> cell]} continue
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
          set key $kind,$cell/$pin
          set antenna_area($key) [expr {([info exists antenna_area($key)] ? $antenna_area($key) : 0) + $area}]
        }
      }
      close $file
    }
    proc cell_area {kind iterm} {
      set key $kind,[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      return [expr {[info exists ::antenna_area($key)] ? $::antenna_area($key) : 0.0}]
    }

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set figures [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      set gate 0.0
      set diffusion 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set gate [expr {$gate + [cell_area GATE $iterm]}] }
        set diffusion [expr {$diffusion + [cell_area DIFF $iterm]}]
      }
      array unset metal
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set area [expr {[um [$shape getDX]] * [um [$shape getDY]]}]
            set metal($layer) [expr {([info exists metal($layer)] ? $metal($layer) : 0) + $area}]
          }
        }
      }
      set lines {}
      foreach layer [lsort [array names metal]] {
        set area $metal($layer)
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
      }
      if {$diffusion > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer] }
      if {[$bterm getIoType] eq "INPUT"} {
        if {$gate == 0} { fail "input [$bterm getName] reaches no gate in the cells' antenna models" }
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
      } elseif {$diffusion == 0} {
        fail "output [$bterm getName] has no driver diffusion in the cells' antenna models"
      }
      dict set figures [$bterm getName] [join $lines \n]
    }

    set annotated {}
    set pin ""
    foreach line [split $text \n] {
      lappend annotated $line
      if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
      if {[string match "    USE SIGNAL ;" $line] && [dict exists $figures $pin]} {
        lappend annotated [dict get $figures $pin]
        dict unset figures $pin
      }
    }
    if {[dict size $figures]} { fail "abstract without the pins [dict keys $figures]" }
    set text [join $annotated \n]
  }

  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/$design.lef.part
  exit
}

# timing view of one corner, since a session with several gives every view the slow clock-to-output.
# The top drives every port itself, and write_timing_model would add a driving cell to every arc, so none is set.
set corner $::env(CORNER)
read_views $corner
read_db $build/$stage.odb
set ::writing_views 1
if {$stage ni {5_gplace 6_place}} { set ::clock_tree_built 1 }
if {$stage ne "6_place"} {
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
}
read_flow_sdc
set_layers
if {$stage eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
