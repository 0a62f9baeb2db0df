# Targets of the top's clock branches, shared by the clock tree stage and the timing ECO.
#
# A partition clocks its registers between its minimum and maximum clock tree path after its clock pin.
# The skew limit holds over every register of the block, so the top's registers aim at the middle of the
# partitions' own spread, which leaves them the same margin early and late.
proc block_mid_insertion {} {
  set view [open [block_views hmg_strip]/hmg_strip_slow.lib]
  set text [read $view]
  close $view
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> path($kind)]} {
      fail "no ${kind}_clock_tree_path in the partition's slow timing view"
    }
  }
  return [expr {($path(min) + $path(max)) / 2}]
}

# the partition clock pin whose registers a branch of the top's registers meets
proc branch_reference {branch} {
  global partitions
  set column [string trimleft [lindex [split $branch /] 0] south]
  if {$column eq "west"} {
    return [get_pins -of_objects [get_cells $partitions] -filter "name == clk"]
  }
  return [get_pins [lindex $partitions $column]/clk]
}

# Placement's estimate puts a branch's registers later than the extraction does by an amount that depends on
# where the branch is fed from, so a level may aim each kind of branch that much later (estimate_offsets,
# by column kind: south or west).
proc branch_offset {branch} {
  set column [lindex [split $branch /] 0]
  set kind [expr {[string match south* $column] ? "south" : $column eq "west" ? "west" : "column"}]
  if {[info exists ::estimate_offsets] && [dict exists $::estimate_offsets $kind]} {
    return [dict get $::estimate_offsets $kind]
  }
  return 0.0
}

# Register clock pins below a net, through clock buffers and clock gates. Bus brackets become
# single-character wildcards, as get_pins loses their escapes.
proc clock_sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        set out [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        # antenna diodes
        continue
      } else {
        lappend found [string map {\\\[ ? \\\] ? \[ ? \] ?} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Branch balance on the routed, extracted clock tree. Placement's wire estimate put the long south chains
# 0.35 to 0.5 ns later than the extraction (routed run 11), so each branch whose registers come out early
# gets stages at its head, counted from the delay of the stages that the clock tree stage inserted.
# A stage changes the branch net, which loses its parasitics, so every count comes from one measurement.
proc balance_branches {cell} {
  set block [ord::get_db_block]
  set mid [block_mid_insertion]
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match clk_*_clock_delay* [$inst getName]]} continue
    set name [string map {\[ ? \] ?} [$inst getName]]
    lappend delays [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $delays] < 5} { fail "clock balance: only [llength $delays] delay stages to measure" }
  set stage [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  puts [format "clock balance: stage delay %.3f ns, median of %d, partitions' middle insertion %.3f ns" $stage [llength $delays] $mid]
  set plan {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_(west|south[0-3]|[0-3])_(free|gated)$} [$inst getName] -> column kind]} continue
    set net [[$inst findITerm X] getNet]
    set sinks [get_pins [clock_sinks_below $net]]
    set target [expr {[mean_arrival [branch_reference $column/$kind]] + $mid}]
    set mean [mean_arrival $sinks]
    set behind [expr {$target - $mean}]
    set count [expr {$behind > 0 ? min(20, round($behind / $stage)) : 0}]
    puts [format "clock balance: %s/%s, %d sinks at %.3f ns, target %.3f ns, %d stages" $column $kind [llength $sinks] $mean $target $count]
    if {$behind < -0.2} { puts [format "clock balance: %s/%s is %.3f ns late, which stages cannot mend" $column $kind [expr {-$behind}]] }
    if {$count} { lappend plan [$net getName] $count }
  }
  foreach {net count} $plan {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -net $net -buffer_name ${net}_eco_delay -net_name ${net}_eco_delayed
    }
  }
}
