set out $::env(OUT)
file mkdir $out

proc fail_now {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# table over every mode and corner, from the results the sessions left
if {![info exists ::env(MODE)]} {
  set columns {mode corner setup_wns setup_tns hold_wns hold_tns recovery_wns recovery_tns removal_wns removal_tns
    clk_aclk_setup clk_aclk_hold aclk_clk_setup aclk_clk_hold crossing_req sram_ends cells seconds block_case}
  set table [open $out/flat_timing.csv w]
  puts $table [join $columns ,]
  set text [open $out/flat_timing.txt w]
  set format "%-6s %-6s"
  foreach column [lrange $columns 2 end] { append format " %[expr {max(10, [string length $column])}]s" }
  puts $text [format $format {*}$columns]
  set failures {}
  foreach mode $::env(MODES) {
    foreach corner $::env(CORNERS) {
      set name ${mode}_$corner
      if {![file exists $out/$name.result]} {
        set last {}
        if {[file exists $out/$name.log]} { set last [exec tail -1 $out/$name.log] }
        puts $table "$mode,$corner[string repeat , [expr {[llength $columns] - 2}]]"
        puts $text [format "%-6s %-5s no result, see %s" $mode $corner $out/$name.log]
        lappend failures "$name left no result ($last)"
        continue
      }
      set file [open $out/$name.result]
      set result [read $file]
      close $file
      set row [lmap column $columns { dict get $result $column }]
      puts $table [join $row ,]
      puts $text [format $format {*}$row]
      foreach failure [dict get $result failures] { lappend failures "$name $failure" }
      set block_case($name) [dict get $result block_case]
      set sram_ends($name) [dict get $result sram_ends]

      # a session that stopped after its result was written
      if {[file exists $out/$name.status]} {
        set status [string trim [exec cat $out/$name.status]]
        if {$status != 0 && ![llength [dict get $result failures]]} { lappend failures "$name exited $status" }
      }
    }
  }
  close $table
  close $text

  # func and bist must differ at least in what they hold inside the partitions
  set notes {}
  foreach corner $::env(CORNERS) {
    if {[info exists block_case(func_$corner)] && [info exists block_case(bist_$corner)]
        && $block_case(func_$corner) eq $block_case(bist_$corner)} {
      lappend failures "func and bist $corner hold the same case analysis in the partitions ($block_case(func_$corner))"
    }
    if {[info exists sram_ends(func_$corner)] && [info exists sram_ends(bist_$corner)]
        && $sram_ends(func_$corner) eq $sram_ends(bist_$corner)} {
      lappend notes "func and bist $corner time the same macro setup checks, $sram_ends(func_$corner) on the functional/bist ports"
    }
  }
  puts [exec cat $out/flat_timing.txt]
  foreach note $notes { puts "note: $note" }
  foreach failure $failures { puts "  $failure" }
  if {[llength $failures]} {
    fail_now "[llength $failures] problems over [llength $::env(MODES)] modes and [llength $::env(CORNERS)] corners, first: [lindex $failures 0]"
  }
  puts "FLAT TIMING PASS"
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set name ${mode}_$corner
set started [clock milliseconds]
set failures {}
file delete $out/$name.result
sta::set_thread_count 1

# OpenSTA only warns about a name that matches nothing, so every step that reads names is captured and
# scanned. The message ids print as "Warning 366" here and as STA-0366 in OpenROAD.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { fail_now "$::name: $message" }
  foreach line [split $text \n] {
    if {[regexp {(Warning|STA-)[ 0-9]*.*(not found|black box)} $line]} { lappend ::failures [string trim $line] }
  }
  return $text
}

# inputs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set instances {u_strip0 u_strip1 u_strip2 u_strip3}

# Each top mode runs the partitions in one of their own modes. With their supply off they have none,
# so off takes func's.
set block_constraints [expr {[info exists ::env(BLOCK_CONSTRAINTS)] ? $::env(BLOCK_CONSTRAINTS) : "constraints/hmg_strip"}]
set block_sdc $block_constraints/[dict get {func func off func bist bist shift shift} $mode].sdc
if {![file isfile $block_sdc]} { fail_now "$name: partition constraints $block_sdc missing" }
foreach input {BLOCK_NETLIST TOP_NETLIST BLOCK_SPEF TOP_SPEF} {
  if {![info exists ::env($input)] || ![file isfile $::env($input)] || [file size $::env($input)] == 0} {
    fail_now "$name: $input [expr {[info exists ::env($input)] ? $::env($input) : {}}] is missing or empty"
  }
}

# flat netlist, the partition's parasitics once per instance
captured {
  read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram_libs/${master}_$sram_suffix.lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design jadraque_hmg
}
if {[llength [get_cells -quiet $instances]] != [llength $instances]} {
  lappend failures "partition instances [join $instances] not all in the top netlist"
}

set cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  set master [get_property $cell ref_name]
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  } elseif {![string match sg13g2_fill_* $master]} {
    incr cells
  }
  if {[string match RM_IHPSG13_* $master]} { set sram([get_full_name $cell]) 1 }
}
if {[llength $unlinked]} { lappend failures "[llength $unlinked] cells without a library cell, first [lindex $unlinked 0]" }

captured {
  read_spef $::env(TOP_SPEF)
  foreach instance $instances { read_spef -path $instance $::env(BLOCK_SPEF) }
}

# Clock tree dummy loads and unused input bits drive no load and have no parasitics,
# so only a driver with a load counts as unannotated.
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $pins finish
  return $count
}

set annotation [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  set port [get_ports -quiet $driver]
  if {$pin eq "" && $port ne ""} { set pin [sta::get_port_pin $port] }
  if {$pin eq "" || [loads $pin]} { lappend unannotated $driver }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets unannotated, first driver [lindex $unannotated 0]"
}

# mode constraints, with the clocks propagated through the trees of the top and the partitions
source flow/jadraque_hmg.tcl
set ::clock_tree_built 1
captured {
  foreach file $mode_sdc($mode) { source $file }
  set_propagated_clock [all_clocks]
}

# The partitions' own case analysis goes on every instance. A flat session names only top ports and leaf
# pins, so a partition port is replaced by the leaf loads of its net inside the instance.
proc inner_loads {instance boundary} {
  set loads {}
  set pins [$boundary connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string match $instance/* [get_full_name $other]]} { lappend loads $other }
  }
  $pins finish
  return $loads
}

set file [open $block_sdc]
set lines [split [read $file] \n]
close $file
set problems {}
set cases {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_(ports|pins)\s+(\S+|\{[^\}]*\})\]\s*$} $line -> value kind patterns]} {
    lappend problems "$block_sdc:$number cannot be applied per instance: [string trim $line]"
    continue
  }
  foreach instance $instances {
    set targets {}
    foreach pattern [lindex $patterns 0] {
      foreach pin [get_pins -quiet $instance/$pattern] {
        if {$kind eq "ports" && [$pin is_hierarchical]} {
          set key [string range [get_full_name $pin] [string length $instance/] end]
          foreach load [inner_loads $instance $pin] { lappend targets $key $load }
        } elseif {$kind eq "pins" && [$pin is_leaf]} {
          lappend targets [lindex [split [get_full_name $pin] /] end] $pin
        }
      }
    }
    if {![llength $targets]} {
      lappend problems "$block_sdc:$number case analysis on $kind [lindex $patterns 0] matched no pin in $instance"
    }
    lappend cases $number $value $targets
  }
}

# a constant from the top that disagrees would time a mode that never runs
foreach {number value targets} $cases {
  foreach {key pin} $targets {
    set driven [sta::pin_sim_logic_value $pin]
    if {$driven in {0 1} && $driven != $value} {
      lappend problems "$block_sdc:$number holds [get_full_name $pin] at $value, but the top drives $driven"
    }
  }
}

set held {}
foreach {number value targets} $cases {
  if {![llength $targets]} continue
  set leaf_pins [lmap {key pin} $targets { set pin }]
  captured { set_case_analysis $value $leaf_pins }
  foreach {key pin} $targets { dict lappend held $key=$value $pin }
}
dict for {key pins} $held {
  set value [lindex [split $key =] end]
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ne $value} { lappend problems "[get_full_name $pin] not held at $value" }
  }
}
foreach problem $problems { puts "  $problem" }
if {[llength $problems]} {
  fail_now "$name: [llength $problems] problems with the partitions' case analysis, first: [lindex $problems 0]"
}
set block_case [lsort [lmap {key pins} $held { string cat $key : [llength $pins] }]]

set setup_check [captured { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }]
if {[string trim $setup_check] ne ""} { lappend failures "check_setup: [lindex [split [string trim $setup_check] \n] 0]" }

proc report_end {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  return [sta::redirect_string_end]
}

# every endpoint's worst path, sorted by check
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 1 1 1 1 0 0
sta::set_report_path_digits 3
set checks {setup hold recovery removal}
set worst {}
set total {setup 0.0 hold 0.0 recovery 0.0 removal 0.0}
set sram_ends {functional 0 bist 0}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set role [$end check_role]
    set check [expr {$role in {recovery removal} ? $role : [dict get {max setup min hold} $side]}]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
      set worst_end($check) $end
    }
    if {$slack < 0} { dict set total $check [expr {[dict get $total $check] + $slack}] }

    # setup checks at the macros, by port
    set pin [get_full_name [$end pin]]
    set slash [string last / $pin]
    if {$check eq "setup" && [info exists sram([string range $pin 0 $slash-1])]} {
      dict incr sram_ends [expr {[string match A_BIST_* [string range $pin $slash+1 end]] ? "bist" : "functional"}]
    }
  }

  # path ends last only until the next search
  foreach check [array names worst_end] { set worst_report($check) [report_end $worst_end($check)] }
  array unset worst_end
}

set paths [open $out/$name.paths w]
set result [dict create mode $mode corner $corner cells $cells block_case $block_case \
  sram_ends [join [dict values $sram_ends] /]]
foreach check $checks {
  if {![dict exists $worst $check]} {
    lappend failures "no $check paths"
    dict set result ${check}_wns {}
    dict set result ${check}_tns {}
    continue
  }
  dict set result ${check}_wns [format %.3f [dict get $worst $check]]
  dict set result ${check}_tns [format %.3f [dict get $total $check]]
  puts $paths "worst $check, $mode $corner\n$worst_report($check)"
  if {[dict get $worst $check] < 0} {
    lappend failures [format "%s wns %.3f ns, tns %.3f ns" $check [dict get $worst $check] [dict get $total $check]]
  }
}

# The core and register clocks are one system, aclk rising on every other clk edge, so a crossing in
# either direction gets exactly one clk cycle for setup and the same edge for hold. Both clocks shift at 40 ns.
set cycle [dict get {func 7.142 off 7.142 bist 7.142 shift 40.0} $mode]
set requirements {}
foreach {from to} {clk aclk aclk clk} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set expected [expr {$side eq "max" ? $cycle : 0.0}]
    set column ${from}_${to}_$check
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      lappend failures "no $check paths from $from to $to"
      dict set result $column {}
      continue
    }
    set least {}
    foreach end $ends {
      set report [report_end $end]
      set edges [regexp -all -inline -line {(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $report]
      if {[llength $edges] != 4} {
        lappend failures "$from to $to $check path to [get_full_name [$end pin]] shows no launch and capture edge"
        continue
      }
      set requirement [expr {[lindex $edges 3] - [lindex $edges 1]}]
      dict set requirements $check [format %.3f $requirement] 1
      if {abs($requirement - $expected) > 1e-4} {
        lappend failures [format "%s to %s %s path to %s timed against %.3f ns, not %.3f" \
          $from $to $check [get_full_name [$end pin]] $requirement $expected]
      }
      set slack [expr {[$end slack] * 1e9}]
      if {$least eq "" || $slack < $least} {
        set least $slack
        set least_report $report
      }
    }
    if {$least eq ""} {
      dict set result $column {}
      continue
    }
    dict set result $column [format %.3f $least]
    puts $paths "worst $check from $from to $to, $mode $corner\n$least_report"
    if {$least < 0} { lappend failures [format "%s from %s to %s slack %.3f ns" $check $from $to $least] }
  }
}
set found {}
foreach check {setup hold} {
  if {[dict exists $requirements $check]} {
    lappend found [join [dict keys [dict get $requirements $check]] /]
  } else {
    lappend found -
  }
}
dict set result crossing_req [join $found |]
close $paths
if {[file size $out/$name.paths] == 0} { lappend failures "empty path report" }

# result for the table
set seconds [expr {([clock milliseconds] - $started) / 1000}]
dict set result seconds $seconds
dict set result failures $failures
set file [open $out/$name.result w]
puts $file $result
close $file

puts [format "%s: %d cells, %d s" $name $cells $seconds]
foreach {key value} $result { if {$key ne "failures"} { puts [format "  %-16s %s" $key $value] } }
foreach failure $failures { puts "  $failure" }
if {[llength $failures]} { fail_now "$name: [lindex $failures 0]" }
puts "FLAT TIMING PASS"
