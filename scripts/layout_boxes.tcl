read_db $::env(ODB)

# the unit that a cell of the top belongs to, by the instance name that synthesis gives it
proc unit_of {name} {
  foreach {pattern unit} {
    u_tap_fifo* tap_fifo u_align.* align u_out_fifo* out_fifo u_clamp_hgt* out_fifo u_clamp_scan* out_fifo
    u_regfile.* regfile u_shadow.* regfile u_command.* regfile u_power* power u_off_request_sync.* power
    u_reset_sync.* power u_bist_seq.* bist u_clamp_bist* bist clk* clock *clock* clock
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return cell
}
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore]} {
    set kind [expr {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]] ? "fill" : "cell"}]
    if {$kind eq "cell" && [info exists ::env(UNITS)]} { set kind [unit_of [$inst getName]] }
  } else {
    set kind other
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {Metal5 TopMetal1 TopMetal2}} { continue }
      puts $out "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}
close $out
