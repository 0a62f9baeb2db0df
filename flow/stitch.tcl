set block [ord::get_db_block]
set snake_pitch 40.0

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name for a scan chain" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# the port leaves its old net, which synthesis may have shared with other constant outputs under the
# port's name; the net is renamed so that a written netlist does not join it to the chain's end, and a
# tie cell left driving nothing goes with it
proc move_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL"} { return }
  if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
    return
  }
  if {[$old getName] eq $name} { $old rename ${name}_constant }
}

proc snake {insts pitch} {
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / [dbu $pitch]}]
    lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lappend order [lindex $entry 2] }
  return $order
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst }
}

# scan chains by location: each clock's flops are cut into slices from west to east, one slice a chain,
# and each chain snakes through 40 um rows of its slice from north to south
set chained 0
foreach clock [lsort -unique [lmap chain $chains { lindex $chain 1 }]] {
  set indices [lmap chain $chains { expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]} }]
  set names {}
  foreach register [all_registers -clock $clock -edge_triggered] { dict set names [sta::sta_to_db_inst $register] 1 }
  set members {}
  foreach inst $scan_flops {
    if {[dict exists $names $inst]} { lappend members [list [lindex [$inst getLocation] 0] $inst] }
  }
  set members [lmap entry [lsort -integer -index 0 $members] { lindex $entry 1 }]
  set count [llength $members]
  set size [expr {int(ceil($count / double([llength $indices])))}]
  if {$size > $chain_limit} { fail "$count flops on $clock need chains of $size, above $chain_limit" }

  foreach index $indices {
    set chain [snake [lrange $members 0 [expr {$size - 1}]] $snake_pitch]
    set members [lrange $members $size end]

    # a synchroniser's first stage never ends a chain
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [is_first_stage [lindex $chain $last]]} { incr last -1 }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set net [port_net $block scan_in\[$index\]]
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [output_net $block $inst]
    }
    move_port $block scan_out\[$index\] $net
    puts "chain $index on $clock: [llength $chain] flops"
    incr chained [llength $chain]
  }
}

if {$chained != [llength $scan_flops]} { fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain" }
