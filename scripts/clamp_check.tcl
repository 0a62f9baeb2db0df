proc stop {message} {
  puts "CLAMP FAIL: $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# inputs
set given {}
foreach name {FLOORPLAN ODB NETLIST} {
  if {[info exists ::env($name)]} { lappend given $name }
}
if {[llength $given] != 1} { stop "give exactly one of FLOORPLAN, ODB and NETLIST" }
set source [lindex $given 0]
set input $::env($source)
set upf [setting UPF upf/jadraque_hmg.upf]
set design [setting DESIGN jadraque_hmg]
set register_name [setting ISOLATION_REGISTER u_power.isolate_reg]
set test_port [setting TEST_PORT test_mode]
set out [setting OUT build/clamp_check]
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach file [list $input $upf $liberty] {
  if {![file readable $file]} { stop "cannot read $file" }
}
file mkdir $out

# read_upf trial on the floorplan
if {$source eq "FLOORPLAN"} {
  read_db $input
  set report [open $out/upf_trial.txt w]
  proc note {line} {
    puts $line
    puts $::report $line
  }

  # the tool's own messages, which the logger prints rather than returns
  proc attempt {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} message]
    set logged [string trim [utl::redirectStringEnd]]
    return [list $failed [expr {$logged eq "" ? $message : $logged}]]
  }

  lassign [attempt [list read_upf -file $upf]] refused message
  note "read_upf -file $upf: [expr {$refused ? "stops" : "reads the whole file"}]"
  if {$refused} { note "         [lindex [split $message \n] 0]" }

  # The reader sources the file and stops at its first error, so every command is tried again on its own.
  proc words_of {args} { return $args }
  set plain_tcl [interp eval [set scratch [interp create]] {info commands}]
  interp delete $scratch
  set file [open $upf]
  set lines [split [read $file] \n]
  close $file
  set command ""
  set first_line 0
  set accepted 0
  set refusals 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {$command eq ""} { set first_line [expr {$index + 1}] }
    append command [lindex $lines $index] \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set name [lindex [regexp -inline {^\S+} $text] 0]
    lassign [attempt $text] failed message
    if {$name in $plain_tcl} {
      if {$failed} { stop "upf line $first_line, plain tcl, fails: $message" }
      continue
    }
    set shown [string range [regsub -all {\s+} $text " "] 0 99]
    if {$failed} {
      incr refusals
      note "refused  line $first_line: $shown"
      note "         [lindex [split $message \n] 0]"

      # Unknown options are dropped one at a time, to list all of them and to see whether the tool takes the rest.
      set words [uplevel #0 "words_of[string range $text [string length $name] end]"]
      set dropped {}
      while {$failed && [regexp {(-\w+) is not a known keyword or flag} $message -> option]} {
        set at [lsearch -exact $words $option]
        if {$at < 0 || [llength $dropped] > 16} break
        set next [lindex $words [expr {$at + 1}]]
        set last [expr {$at + 1 < [llength $words] && [string index $next 0] ne "-" ? $at + 1 : $at}]
        set words [lreplace $words $at $last]
        lappend dropped $option
        lassign [attempt [list $name {*}$words]] failed message
      }
      if {[llength $dropped] > 1 || ([llength $dropped] == 1 && !$failed)} {
        note "         options unknown to the tool: [join $dropped {, }]"
        if {$failed} {
          note "         without them still refused: [lindex [split $message \n] 0]"
        } else {
          note "         taken without them, which changes what the command says: $name [string range $words 0 79]"
        }
      }
    } else {
      incr accepted
      note "accepted line $first_line: $shown"
    }
  }
  write_upf $out/upf_trial_accepted.upf
  note "upf commands: $accepted accepted, $refusals refused; what the database holds is in $out/upf_trial_accepted.upf"
  close $report
  if {$accepted + $refusals == 0} { stop "no upf command found in $upf" }
  exit 0
}

# design and kit views
read_liberty $liberty
if {$source eq "ODB"} {
  read_db $input
} else {
  set block_lef [setting BLOCK_LEF ""]
  if {![file readable $block_lef]} { stop "cannot read the partition abstract '$block_lef'" }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $block_lef
  read_verilog $input
  link_design $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no design in $input" }
set failures 0
proc fail {message {shown 1}} {
  incr ::failures
  if {$shown} { puts "CLAMP FAIL: $message" }
}
proc plain {name} { return [string map {\\ {}} $name] }
proc lookup {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# power intent, read by tcl
set upf_reader [interp create -safe]
set upf_commands {}
proc record {command args} { lappend ::upf_commands [list $command {*}$args] }
foreach command {create_power_domain set_isolation set_domain_supply_net} {
  interp alias $upf_reader $command {} record $command
}
interp alias $upf_reader unknown {} record other
set file [open $upf]
if {[catch {interp eval $upf_reader [read $file]} message]} { stop "cannot read $upf: $message" }
close $file

proc options {words} {
  set found [dict create name [lindex $words 0]]
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string index $word 0] ne "-"} { stop "upf: cannot read '$word' in [lrange $words 0 1]" }
    set next [lindex $words [expr {$index + 1}]]
    if {$index + 1 < [llength $words] && [string index $next 0] ne "-"} {
      dict set found $word $next
      incr index
    } else {
      dict set found $word 1
    }
  }
  return $found
}
set strategies {}
foreach entry $upf_commands {
  if {[lindex $entry 0] eq "other"} continue
  set arguments [options [lrange $entry 1 end]]
  switch [lindex $entry 0] {
    create_power_domain { set domain_elements([dict get $arguments name]) [lookup $arguments -elements {}] }
    set_isolation {
      if {![dict exists $arguments -no_isolation] && [lookup $arguments -applies_to both] in {outputs both}} {
        lappend strategies $arguments
      }
    }
  }
}
if {[llength $strategies] != 1} { stop "upf: [llength $strategies] isolation strategies on outputs, the check reads exactly one" }
set strategy [lindex $strategies 0]
foreach option {-domain -elements -instance -clamp_value -isolation_sense -location -isolation_power_net -isolation_ground_net} {
  if {![dict exists $strategy $option]} { stop "upf: isolation [dict get $strategy name] has no $option" }
}
set domain [dict get $strategy -domain]
if {![info exists domain_elements($domain)]} { stop "upf: no power domain $domain" }
set partitions $domain_elements($domain)
if {![llength $partitions]} { stop "upf: domain $domain has no elements" }
# Only AND clamps in the parent, closed by a high isolation signal, are known to the check.
foreach {option wanted} {-clamp_value 0 -isolation_sense high -location parent} {
  if {[dict get $strategy $option] ne $wanted} {
    fail "upf: isolation $option [dict get $strategy $option], while the clamps are AND cells of the top ($option $wanted)"
  }
}
set upf_ports [lsort [dict get $strategy -elements]]
# the netlist is flat, with the hierarchy joined by dots
foreach pair [dict get $strategy -instance] {
  lassign $pair clamp port
  set upf_clamp($port) [string map {/ .} $clamp]
}
puts "clamp check: upf isolation [dict get $strategy name] on $domain, [llength $upf_ports] ports, [llength [dict get $strategy -instance]] clamps named"

# partitions
set partition_insts {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "partition $name of the upf is not in the design" }
  if {![[$inst getMaster] isBlock]} { stop "$name is not a block" }
  lappend partition_insts $inst
}
set masters {}
foreach inst $partition_insts { lappend masters [[$inst getMaster] getName] }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters && [$inst getName] ni $partitions} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is outside the isolated domain $domain"
  }
}

# liberty views
proc liberty_cell {inst} {
  set name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if {$cell eq ""} { error "no liberty cell $name for [plain [$inst getName]]" }
  return $cell
}
proc function_of {iterm} {
  set port [[liberty_cell [$iterm getInst]] find_liberty_port [[$iterm getMTerm] getName]]
  if {$port eq "NULL"} { error "no liberty pin for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
  return [$port function]
}

# liberty function evaluation
proc evaluate {function values_name} {
  upvar $values_name values
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![info exists values($token)]} { error "pin $token of '$function' has no value" }
      append expression $values($token)
    } elseif {[dict exists {* & + | ^ ^ ! ! ( ( ) ) 0 0 1 1} $token]} {
      append expression " [dict get {* & + | ^ ^ ! ! ( ( ) ) 0 0 1 1} $token] "
    } else {
      error "cannot read the function '$function'"
    }
  }
  return [expr $expression]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc driver_of {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port [plain [$bterm getName]]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
  }
  if {[llength $drivers] != 1} { error "net [plain [$net getName]] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

# isolation register and its reset state
set register [$block findInst $register_name]
if {$register eq "NULL"} { stop "no isolation register $register_name" }
set register_cell [[$register getMaster] getName]
set file [open $liberty]
set library [read $file]
close $file
set start [string first "cell ($register_cell)" $library]
if {$start < 0} { set start [string first "cell (\"$register_cell\")" $library] }
if {$start < 0} { stop "no cell $register_cell in $liberty" }
set end [string first "\n  cell (" $library [expr {$start + 1}]]
set model [string range $library $start [expr {$end < 0 ? "end" : $end}]]
if {![regexp {ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $model -> state_pin inverted_pin]} {
  stop "$register_name ($register_cell) is no flop"
}
set clears [regexp {\mclear\s*:} $model]
set presets [regexp {\mpreset\s*:} $model]
if {$clears == $presets} { stop "$register_name ($register_cell) has no single asynchronous reset, so its state at power-up is open" }
set reset_state [expr {$presets ? 1 : 0}]
puts "clamp check: isolation register $register_name ($register_cell), $state_pin is $reset_state after reset"

# Each net of the enable cone is traced back to the register or the test port, and anything else fails.
# Every cell is noted with its sources for the buffer rule.
proc sources_of {net depth} {
  global sources_cache cone register test_port
  set key [$net getId]
  if {[info exists sources_cache($key)]} { return $sources_cache($key) }
  if {$depth > 64} { error "enable cone deeper than 64 cells at [plain [$net getName]]" }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    if {$driver ne $test_port} { error "enable reaches port $driver" }
    set found [list port]
  } elseif {[$driver getInst] eq $register} {
    set found [list register]
  } else {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { error "enable reaches [plain [$inst getName]] ([[$inst getMaster] getName])" }
    set function [function_of $driver]
    set pin_names {}
    foreach pin [input_pins $inst] { lappend pin_names [[$pin getMTerm] getName] }
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $pin_names} { error "enable reaches [plain [$inst getName]] ([[$inst getMaster] getName])" }
    }
    if {$function eq ""} { error "enable reaches [plain [$inst getName]] ([[$inst getMaster] getName])" }
    set found {}
    foreach pin [input_pins $inst] {
      if {[$pin getNet] eq "NULL"} { error "[plain [$inst getName]]/[[$pin getMTerm] getName] is open" }
      set found [lsort -unique [concat $found [sources_of [$pin getNet] [expr {$depth + 1}]]]]
    }
    set cone([$inst getName]) [list $inst $found]
  }
  set sources_cache($key) $found
  return $found
}

proc value_of {net state test} {
  global values_cache register state_pin inverted_pin
  set key "[$net getId],$state,$test"
  if {[info exists values_cache($key)]} { return $values_cache($key) }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set value $test
  } elseif {[$driver getInst] eq $register} {
    set pins($state_pin) $state
    set pins($inverted_pin) [expr {!$state}]
    set value [evaluate [function_of $driver] pins]
  } else {
    foreach pin [input_pins [$driver getInst]] {
      set pins([[$pin getMTerm] getName]) [value_of [$pin getNet] $state $test]
    }
    set value [evaluate [function_of $driver] pins]
  }
  set values_cache($key) $value
  return $value
}

proc is_and {iterm} {
  set inputs [input_pins [$iterm getInst]]
  if {[llength $inputs] != 2} { return 0 }
  set function [function_of $iterm]
  foreach a {0 1} {
    foreach b {0 1} {
      set pins([[[lindex $inputs 0] getMTerm] getName]) $a
      set pins([[[lindex $inputs 1] getMTerm] getName]) $b
      if {[evaluate $function pins] != ($a && $b)} { return 0 }
    }
  }
  return 1
}

# end of a buffer chain
proc beyond_buffers {inst} {
  set chain 0
  while {![[$inst getMaster] isBlock] && ![catch {liberty_cell $inst} cell] && [$cell is_buffer] && $chain < 16} {
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend next [$load getInst] }
        }
      }
    }
    if {[llength $next] != 1} { return "" }
    set inst [lindex $next 0]
    incr chain
  }
  return [expr {$chain ? ", ahead of [plain [$inst getName]] ([[$inst getMaster] getName])" : ""}]
}

# partition outputs, each to one AND clamp
set outputs 0
set clamps {}
set clamp_insts {}
set diodes 0
foreach inst $partition_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set port [plain [$inst getName]]/[[$iterm getMTerm] getName]
    set found_ports($port) 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$port is open, with no clamp"
      continue
    }
    if {[llength [$net getBTerms]]} {
      fail "$port reaches port [plain [[lindex [$net getBTerms] 0] getName]]"
    }
    set loads {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads { lappend names "[plain [[$load getInst] getName]] ([[[$load getInst] getMaster] getName])" }
      fail "$port drives [llength $loads] cells, not one clamp: [join [lrange $names 0 3] {, }]"
      continue
    }
    set load [lindex $loads 0]
    set clamp [$load getInst]
    set clamp_name [plain [$clamp getName]]
    set output ""
    foreach pin [$clamp getITerms] {
      if {[$pin isOutputSignal]} { set output $pin }
    }
    if {[catch {is_and $output} is_clamp] || !$is_clamp || ![$load isInputSignal] || [[$clamp getMaster] isBlock]} {
      fail "$port drives $clamp_name ([[$clamp getMaster] getName]), which is no AND clamp[beyond_buffers $clamp]"
      continue
    }
    if {$clamp_name in $clamps} {
      fail "$port shares clamp $clamp_name"
      continue
    }
    lappend clamps $clamp_name
    lappend clamp_insts $clamp
    set clamp_of($port) $clamp_name
    foreach pin [input_pins $clamp] {
      if {$pin ne $load} { set enable $pin }
    }
    set enable_net [$enable getNet]
    if {$enable_net eq "NULL"} {
      fail "$clamp_name enable pin [[$enable getMTerm] getName] is open"
      continue
    }
    lappend enable_of([$enable_net getId]) $clamp_name
    set enable_net_of([$enable_net getId]) $enable_net
  }
}
if {$outputs == 0} { stop "the partitions have no outputs" }
puts "clamp check: $outputs partition outputs, [llength $clamps] AND clamps, $diodes antenna diodes beside them"

# The enable cone of each clamp may reach only the register and the test port, holds only buffers and
# inverters on the register's own path, and must close the clamp after reset unless test mode opens it.
# The isolation register resets to asserted, and the kit's flops reset only to 0, so it stores the
# complement and an inverter follows it.
set expected {}
foreach test {0 1} {
  foreach state {0 1} {
    lappend expected [expr {$test || $state != $reset_state}]
  }
}
foreach id [lsort -integer [array names enable_of]] {
  set net $enable_net_of($id)
  set clamp_names $enable_of($id)
  set first [lindex $clamp_names 0]
  set others [expr {[llength $clamp_names] > 1 ? " and [expr {[llength $clamp_names] - 1}] more" : ""}]
  if {[catch {sources_of $net 0} sources]} {
    fail "enable of $first$others: $sources"
    continue
  }
  if {"register" ni $sources} {
    fail "enable of $first$others does not come from $register_name"
    continue
  }
  if {[catch {
    set table {}
    foreach test {0 1} {
      foreach state {0 1} { lappend table [value_of $net $state $test] }
    }
  } message]} {
    fail "enable of $first$others: $message"
    continue
  }
  if {$table ne $expected} {
    fail "enable of $first$others is $table for ($test_port, $state_pin) = 00 01 10 11, wanted $expected"
  }
}
set gates {}
foreach name [lsort [array names cone]] {
  lassign $cone($name) inst sources
  set cell [liberty_cell $inst]
  set kind [expr {[$cell is_buffer] || [$cell is_inverter] ? "buffer" : "logic"}]
  incr cells($sources,$kind)
  if {$sources eq "register" && $kind ne "buffer"} {
    fail "[plain $name] ([[$inst getMaster] getName]) lies between $register_name and the clamps, and is neither buffer nor inverter"
  } elseif {$sources eq "port register" && $kind ne "buffer"} {
    lappend gates "[plain $name] ([[$inst getMaster] getName])"
  }
}
set counts {}
foreach key {register,buffer {port register,buffer} port,buffer port,logic} {
  lappend counts [expr {[info exists cells($key)] ? $cells($key) : 0}]
}
puts [format "clamp check: enable cone of %d buffers or inverters from %s, %s joins at %s, then %d buffers to the clamps; %d buffers and %d other cells on the %s path" \
  [lindex $counts 0] $register_name $test_port [expr {[llength $gates] ? [join $gates {, }] : "no gate"}] [lindex $counts 1] \
  [lindex $counts 2] [lindex $counts 3] $test_port]

# the upf's isolation list against the netlist
foreach port $upf_ports {
  if {![info exists found_ports($port)]} { fail "upf isolates $port, which is no partition output" }
}
foreach port [lsort [array names found_ports]] {
  if {$port ni $upf_ports} {
    fail "$port is not in the upf's isolation list"
  } elseif {![info exists upf_clamp($port)]} {
    fail "upf names no clamp for $port"
  } elseif {[info exists clamp_of($port)] && $clamp_of($port) ne $upf_clamp($port)} {
    fail "$port is clamped by $clamp_of($port), the upf names $upf_clamp($port)"
  }
}

# always-on supplies
if {$source eq "ODB"} {
  set power [dict get $strategy -isolation_power_net]
  set ground [dict get $strategy -isolation_ground_net]
  set always_on [concat $clamp_insts [list $register]]
  foreach name [array names cone] { lappend always_on [lindex $cone($name) 0] }
  set wrong 0
  foreach inst $always_on {
    set name [plain [$inst getName]]
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        lappend supplies [$iterm getSigType] [expr {$net eq "NULL" ? "open" : [$net getName]}]
      }
    }
    set cell_power [lookup $supplies POWER open]
    set cell_ground [lookup $supplies GROUND open]
    if {$cell_power ne $power || $cell_ground ne $ground} {
      incr wrong
      fail "$name is on $cell_power and $cell_ground, not $power and $ground"
    }
  }
  puts "clamp check: [expr {[llength $always_on] - $wrong}] of [llength $always_on] clamp, register and enable cells on $power"
}

# partition outlines
if {$source eq "ODB"} {
  set outlines {}
  foreach inst $partition_insts {
    if {[$inst getOrient] ne "R0"} { stop "[$inst getName] is placed [$inst getOrient], the check reads R0 alone" }
    set box [$inst getBBox]
    lappend outlines [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # overlapped outlines, with the part inside
  proc overlaps {box} {
    set hits {}
    foreach outline $::outlines {
      lassign $outline inst left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        lappend hits [list $inst [expr {max([$box xMin], $left)}] [expr {max([$box yMin], $bottom)}] \
          [expr {min([$box xMax], $right)}] [expr {min([$box yMax], $top)}]]
      }
    }
    return $hits
  }
  proc um {value} { return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] }
  proc at {box} { return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])" }

  # partition pin shapes
  foreach inst $partition_insts {
    lassign [$inst getOrigin] origin_x origin_y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL"} continue
          lappend pin_boxes([$inst getName],[$net getName],[[$shape getTechLayer] getName]) \
            [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                  [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        }
      }
    }
  }
  proc on_pin {hit net layers} {
    lassign $hit inst x0 y0 x1 y1
    foreach layer $layers {
      if {![info exists ::pin_boxes([$inst getName],[$net getName],$layer)]} continue
      foreach box $::pin_boxes([$inst getName],[$net getName],$layer) {
        lassign $box left bottom right top
        if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} { return 1 }
      }
    }
    return 0
  }
  proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }

  set cells_inside 0
  foreach inst [$block getInsts] {
    if {$inst in $partition_insts} continue
    set box [$inst getBBox]
    foreach hit [overlaps $box] {
      incr cells_inside
      fail "cell [plain [$inst getName]] ([[$inst getMaster] getName]) at [at $box] is inside [[lindex $hit 0] getName]"
    }
  }

  # Inside an outline a signal wire may only lie on a pin of its own net.
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set routed 0
  set wires_inside 0
  set nets_inside 0
  set on_pins 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set count 0
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach hit [overlaps $shape] {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [via_layers $via]
            set what "via [$via getName]"
          } else {
            set layers [list [[$shape getTechLayer] getName]]
            set what "[lindex $layers 0] wire"
          }
          if {[on_pin $hit $net $layers]} {
            incr on_pins
          } elseif {[incr count] == 1} {
            set first "$what at [at $shape] inside [[lindex $hit 0] getName]"
          }
        }
      }
    }
    if {$count} {
      incr nets_inside
      incr wires_inside $count
      fail "net [plain [$net getName]]: $count shapes inside a partition, first $first"
    }
  }
  if {$routed == 0} { stop "no routed signal net in $input" }

  # Inside an outline only vias onto the partition's supply pins of their net, and the straps that carry
  # them, are allowed.
  set supply_inside 0
  set supply_vias 0
  set supply_straps 0
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach hit [overlaps $box] {
          set inst [lindex $hit 0]
          if {![$box isVia]} {
            lappend straps [list $net $box $hit]
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [via_layers $via]
          if {[on_pin $hit $net $layers]} {
            foreach layer $layers { lappend carried([$inst getName],[$net getName],$layer) [lrange $hit 1 end] }
            incr supply_vias
            incr landed_vias([$inst getName])
          } else {
            incr supply_inside
            fail "[$net getName] via [$via getName] at [at $box] inside [$inst getName] lands on no supply pin of its net" \
              [expr {[incr shown([$net getName],via)] <= 3}]
          }
        }
      }
    }
  }
  foreach entry $straps {
    lassign $entry net box hit
    lassign $hit inst x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    set landed 0
    if {[info exists carried([$inst getName],[$net getName],$layer)]} {
      foreach via $carried([$inst getName],[$net getName],$layer) {
        lassign $via left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
          set landed 1
          break
        }
      }
    }
    if {$landed} {
      incr supply_straps
    } else {
      incr supply_inside
      fail "[$net getName] $layer strap [at $box] crosses [$inst getName] with no via onto its own supply pin" \
        [expr {[incr shown([$net getName],$layer)] <= 3}]
    }
  }
  foreach key [lsort [array names shown]] {
    if {$shown($key) > 3} { puts "CLAMP FAIL: [expr {$shown($key) - 3}] more [join [split $key ,]] shapes as above" }
  }
  foreach inst $partition_insts {
    if {![info exists landed_vias([$inst getName])]} { fail "no supply via lands on the pins of [$inst getName]" }
  }
  puts "clamp check: inside the partitions $cells_inside top cells, $wires_inside signal shapes on $nets_inside nets, $supply_inside supply shapes off their own pins"
  puts "clamp check: inside the partitions as allowed $on_pins signal shapes on their pins, $supply_vias supply vias onto the pins and $supply_straps straps that carry them"
}

if {$failures} {
  puts "CLAMP FAIL: $failures findings in $input"
  exit 1
}
puts "clamp check passed: $input"
