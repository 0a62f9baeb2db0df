source flow/common.tcl
source flow/$::env(LEVEL).tcl
final_block_views
read_views slow
if {![file readable $::env(ODB)]} { fail "cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set database $::env(DATABASE)
set floor $::env(SLEW_FLOOR)

# pins over the floor, from the sign-off's report and from a timing of the same corner below its limit
proc read_slews {path pattern source} {
  global slews floor
  if {![file readable $path]} { fail "cannot read $path" }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {![regexp $pattern $line -> pin slew] || $slew <= $floor || [dict exists $slews $pin]} continue
    dict set slews $pin [list $slew $source]
  }
  close $file
}
set slews {}
read_slews $::env(SLEW_REPORT) {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} signoff
if {[info exists ::env(SLEW_TABLE)]} { read_slews $::env(SLEW_TABLE) {^(\S+)\t\S+\t([0-9.]+)$} table }
if {![dict size $slews]} { fail "no pins over $floor ns in $::env(SLEW_REPORT)" }

proc find_iterm {pin} {
  set cut [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# Configuration nets are named by their partition pin where they have one, since the ECO keeps those, and
# otherwise by the register's net name.
set studied {}
dict for {pin figure} $slews {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set key ""
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock] && [string match cfg_* [[$other getMTerm] getName]]} {
      set key [pin_name $other]
    }
  }
  if {$key eq "" && [string match cfg_* [$net getName]]} { set key [$net getName] }
  if {$key eq ""} continue
  if {![dict exists $studied $key] || [lindex [dict get $studied $key] 0] < [lindex $figure 0]} {
    dict set studied $key $figure
  }
}
if {![dict size $studied]} { fail "no configuration net among the pins over $floor ns" }

proc microns {value} { return [format %.2f [um $value]] }
proc box_text {x0 y0 x1 y1} { return "[microns $x0] [microns $y0] [microns $x1] [microns $y1]" }

# length of a segment's centre line that no guide box covers, and where that begins seen from one end
proc uncovered {x0 y0 x1 y1 guides from_start} {
  set horizontal [expr {$y0 == $y1}]
  if {$horizontal} {
    lassign [lsort -integer [list $x0 $x1]] low high
  } else {
    lassign [lsort -integer [list $y0 $y1]] low high
  }
  set spans {}
  foreach guide $guides {
    lassign $guide layer gx0 gy0 gx1 gy1
    if {$horizontal && ($y0 < $gy0 || $y0 > $gy1)} continue
    if {!$horizontal && ($x0 < $gx0 || $x0 > $gx1)} continue
    set start [expr {max($low, $horizontal ? $gx0 : $gy0)}]
    set end [expr {min($high, $horizontal ? $gx1 : $gy1)}]
    if {$start <= $end} { lappend spans [list $start $end] }
  }
  set gaps {}
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $reach} { lappend gaps [list $reach $start] }
    set reach [expr {max($reach, $end)}]
  }
  if {$reach < $high} { lappend gaps [list $reach $high] }
  set length 0
  foreach gap $gaps { incr length [expr {[lindex $gap 1] - [lindex $gap 0]}] }
  if {![llength $gaps]} { return [list 0 {}] }
  set rising [expr {$horizontal ? $x0 < $x1 : $y0 < $y1}]
  set edge [expr {($from_start == $rising) ? [lindex $gaps 0 0] : [lindex $gaps end 1]}]
  if {$horizontal} { return [list $length [list $edge $y0]] }
  return [list $length [list $x0 $edge]]
}

# segments of a routed wire by layer and centre-line end points
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  set segments {}
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      set point [$step cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {![$shape isVia] && ($next_x != $x || $next_y != $y)} {
        lappend segments [list [[$step cget -layer] getName] $x $y $next_x $next_y]
      }
      set x $next_x
      set y $next_y
    }
  }
  return $segments
}

set out [open $::env(OUT).tsv w]
set shapes [open $::env(OUT).shapes w]
puts $out [join {database key net driver driver_cell slew_ns slew_source terminal_box guide_um guide_box \
  wire_um Metal1_um Metal2_um Metal3_um Metal4_um Metal5_um TopMetal1_um outside_um leave_point leave_segment leave_after_um} \t]

proc find_net {key} {
  if {[string match */* $key]} {
    set iterm [find_iterm $key]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
  }
  return [$::block findNet $key]
}

dict for {key figure} $studied {
  lassign $figure slew source
  set net [find_net $key]
  if {$net eq "NULL"} { fail "no net at $key in $database" }
  set name [$net getName]

  # terminals
  set xs {}
  set ys {}
  set driver NULL
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[$iterm isOutputSignal]} { set driver $iterm }
    puts $shapes "pin\t$database\t$name\t[pin_name $iterm]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  if {$driver eq "NULL"} { fail "$name has no driver in $database" }
  set terminal_box [box_text [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

  # Each guide box spans one gcell across, so its length less its width is the route that it carries.
  set guides {}
  set guide_length 0
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    lappend guides [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    incr guide_length [expr {max($width, $height) - min($width, $height)}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    puts $shapes "guide\t$database\t$name\t$layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  if {![llength $guides]} { fail "$name has no guides in $database" }
  set guide_box [box_text [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

  # wire, per layer
  set segments [wire_segments $net]
  if {![llength $segments]} { fail "$name has no routed wire in $database" }
  set per_layer [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0]
  set total 0
  set neighbours [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    dict incr per_layer $layer [expr {round($length)}]
    set total [expr {$total + $length}]
    dict lappend neighbours $x0,$y0 [list $x1,$y1 $length]
    dict lappend neighbours $x1,$y1 [list $x0,$y0 $length]
    puts $shapes "wire\t$database\t$name\t$layer\t$x0\t$y0\t$x1\t$y1"
  }

  # distance along the wire from the end point nearest the driver's pin
  lassign [$driver getAvgXY] found driver_x driver_y
  set start ""
  set nearest Inf
  dict for {node links} $neighbours {
    lassign [split $node ,] x y
    set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$gap < $nearest} {
      set nearest $gap
      set start $node
    }
  }
  set distance [dict create $start 0]
  set stack [list $start]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach link [dict get $neighbours $node] {
      lassign $link other length
      if {[dict exists $distance $other]} continue
      dict set distance $other [expr {[dict get $distance $node] + $length}]
      lappend stack $other
    }
  }

  # where the wire first leaves the union of guide boxes, seen from the driver
  set outside 0
  set leave_after Inf
  set leave_point -
  set leave_segment -
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$x0 != $x1 && $y0 != $y1} {
      # a diagonal jog is judged by its end points alone
      set inside 0
      foreach guide $guides {
        lassign $guide guide_layer gx0 gy0 gx1 gy1
        if {$x0 >= $gx0 && $x0 <= $gx1 && $y0 >= $gy0 && $y0 <= $gy1} { incr inside }
        if {$x1 >= $gx0 && $x1 <= $gx1 && $y1 >= $gy0 && $y1 <= $gy1} { incr inside }
      }
      if {$inside >= 2} continue
      set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
      set point [list $x0 $y0]
    } else {
      set near_start 1
      if {[dict exists $distance $x0,$y0] && [dict exists $distance $x1,$y1]} {
        set near_start [expr {[dict get $distance $x0,$y0] <= [dict get $distance $x1,$y1]}]
      }
      lassign [uncovered $x0 $y0 $x1 $y1 $guides $near_start] length point
      if {!$length} continue
    }
    set outside [expr {$outside + $length}]
    set from [expr {[dict exists $distance $x0,$y0] ? [dict get $distance $x0,$y0] : Inf}]
    set to [expr {[dict exists $distance $x1,$y1] ? [dict get $distance $x1,$y1] : Inf}]
    set after [expr {min($from, $to)}]
    if {$after < $leave_after} {
      set leave_after $after
      set leave_point "[microns [lindex $point 0]] [microns [lindex $point 1]]"
      set leave_segment "$layer [box_text $x0 $y0 $x1 $y1]"
    }
  }
  if {$leave_point ne "-"} {
    puts $shapes "leave\t$database\t$name\t-\t[dbu [lindex $leave_point 0]]\t[dbu [lindex $leave_point 1]]\t-\t-"
  }
  set leave_after [expr {$leave_after == Inf ? "-" : [microns $leave_after]}]

  set master [[[$driver getInst] getMaster] getName]
  set row [list $database $key $name [pin_name $driver] $master [format %.3f $slew] $source $terminal_box \
    [microns $guide_length] $guide_box [microns $total]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} { lappend row [microns [dict get $per_layer $layer]] }
  lappend row [microns $outside] $leave_point $leave_segment $leave_after
  puts $out [join $row \t]
  puts "$database $key $name guide [microns $guide_length] um wire [microns $total] um outside [microns $outside] um"
}
close $out
close $shapes

# Metal3 and Metal5 signal segments above the partitions, for the north band's usage map
if {[info exists ::env(MAP)]} {
  set map [open $::env(MAP) w]
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
      puts $map "partition\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  set die [$block getDieArea]
  puts $map "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  set grid [$block getGCellGrid]
  puts $map "gcell_x\t-\t[join [$grid getGridX] \t]"
  puts $map "gcell_y\t-\t[join [$grid getGridY] \t]"
  foreach tracks [$block getTrackGrids] {
    set layer [[$tracks getTechLayer] getName]
    if {$layer ni {Metal3 Metal5}} continue
    lassign [$tracks getGridPatternY 0] origin count step
    puts $map "tracks\t$layer\t$origin\t$count\t$step"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni {Metal3 Metal5} || min($y0, $y1) < $band_bottom} continue
      puts $map "wire\t$layer\t$x0\t$y0\t$x1\t$y1"
      incr count
    }
  }
  close $map
  puts "$database: $count Metal3 and Metal5 segments above [microns $band_bottom] um"
}
