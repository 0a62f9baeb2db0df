read_db $::env(ODB)
set block [ord::get_db_block]

# one register file gate moved to the far end of the north band
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]]} { break }
}
set die [$block getDieArea]
$inst setLocation [expr {[$die xMax] - 200000}] [expr {[$die yMax] - 60000}]
puts "moved [$inst getName]"
write_db $::env(OUT)
