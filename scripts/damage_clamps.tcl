proc stop {message} {
  puts "DAMAGE FAIL: $message"
  exit 1
}
foreach name {CASE PORT OUT} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set case $::env(CASE)
set port $::env(PORT)
set out $::env(OUT)
file mkdir $out

# the upf loses one output bit of every partition from its isolation list
if {$case eq "upf"} {
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} { stop "PORT '$port' is no bus bit" }
  set file [open $::env(UPF)]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -glob $lines "*lappend clamped_ports u_strip\$strip/$bus*"]
  set bound "< [expr {$bit + 1}]"
  if {$at < 1 || [string first $bound [lindex $lines $at-1]] < 0} { stop "no isolation loop over $bus up to $bit in $::env(UPF)" }
  lset lines $at-1 [string map [list $bound "< $bit"] [lindex $lines $at-1]]
  set file [open $out/[file tail $::env(UPF)] w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "damage: $bus\[$bit\] left out of the isolation list"
  exit 0
}

read_db $::env(ODB)
set block [ord::get_db_block]
lassign [split $port /] strip_name pin_name
set strip [$block findInst $strip_name]
if {$strip eq "NULL"} { stop "no partition $strip_name" }
set output [$strip findITerm $pin_name]
if {$output eq "NULL" || [$output getNet] eq "NULL"} { stop "no connected pin $port" }
set data_net [$output getNet]
# the flow keeps every partition output's net from repair, and the damage must still reach it
$data_net setDoNotTouch 0
set clamp ""
foreach iterm [$data_net getITerms] {
  if {[string match "u_clamp_*" [[$iterm getInst] getName]]} {
    set clamp [$iterm getInst]
    set data_pin $iterm
  }
}
if {$clamp eq ""} { stop "$port drives no clamp directly" }
foreach iterm [$clamp getITerms] {
  if {[$iterm isOutputSignal]} { set clamp_out $iterm }
  if {[$iterm isInputSignal] && $iterm ne $data_pin} { set enable_pin $iterm }
}

switch $case {
  bypass {
    # the clamp goes and its loads take the partition output straight
    set lane [$clamp_out getNet]
    foreach load [$lane getITerms] {
      if {[$load getInst] eq $clamp} continue
      $load disconnect
      $load connect $data_net
    }
    puts "damage: [string map {\\ {}} [$clamp getName]] removed, its loads on $port"
    odb::dbInst_destroy $clamp
    odb::dbNet_destroy $lane
  }
  enable {
    # the enable comes from the running flag rather than the isolation register
    set running [$block findInst u_power.running_reg]
    if {$running eq "NULL"} { stop "no u_power.running_reg" }
    foreach iterm [$running getITerms] {
      if {[$iterm isOutputSignal]} { set running_net [$iterm getNet] }
    }
    $enable_pin disconnect
    $enable_pin connect $running_net
    puts "damage: [string map {\\ {}} [$clamp getName]] enable on [$running_net getName]"
  }
  moved {
    # the clamp into the middle of its own partition
    set outline [$strip getBBox]
    set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
    set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
    $clamp setPlacementStatus PLACED
    $clamp setLocation $x $y
    puts "damage: [string map {\\ {}} [$clamp getName]] moved to ($x $y) in $strip_name"
  }
  default {
    stop "unknown case $case"
  }
}

write_db $out/6_final.odb
write_verilog $out/6_final.v
