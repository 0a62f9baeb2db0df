source flow/common.tcl
source flow/$::env(LEVEL).tcl
final_block_views
read_views slow
foreach input {ODB SPEF} {
  if {![file readable $::env($input)]} { fail "cannot read $::env($input)" }
}
read_db $::env(ODB)
read_spef $::env(SPEF)
foreach file $mode_sdc(func) { source $file }
set_propagated_clock [all_clocks]

# every pin over the floor, since the report of the sign-off stops at the limit
set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(SLEW_FLOOR)} continue
  puts $out "[get_full_name $pin]\t[get_full_name [get_nets -of_objects $pin]]\t[format %.6f $slew]"
  incr count
}
close $out
if {!$count} { fail "no pin over $::env(SLEW_FLOOR) ns" }
puts "$count pins over $::env(SLEW_FLOOR) ns"
