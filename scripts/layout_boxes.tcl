read_db $::env(ODB)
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
