set out $::env(OUT)
file mkdir $out

proc fail_now {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# table over every mode and corner, from the results the sessions left
if {![info exists ::env(MODE)]} {
  set columns {mode corner setup_wns setup_tns hold_wns hold_tns recovery_wns recovery_tns removal_wns removal_tns
    clk_aclk_setup clk_aclk_hold aclk_clk_setup aclk_clk_hold crossing_req cells seconds}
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
        puts $table "$mode,$corner[string repeat , 15]"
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

      # a session that stopped after its result was written
      if {[file exists $out/$name.status]} {
        set status [string trim [exec cat $out/$name.status]]
        if {$status != 0 && ![llength [dict get $result failures]]} { lappend failures "$name exited $status" }
      }
    }
  }
  close $table
  close $text
  puts [exec cat $out/flat_timing.txt]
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
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  } elseif {![string match sg13g2_fill_* [get_property $cell ref_name]]} {
    incr cells
  }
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
  }

  # path ends last only until the next search
  foreach check [array names worst_end] { set worst_report($check) [report_end $worst_end($check)] }
  array unset worst_end
}

set paths [open $out/$name.paths w]
set result [dict create mode $mode corner $corner cells $cells]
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
