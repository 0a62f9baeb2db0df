source flow/common.tcl
source flow/$::env(LEVEL).tcl
read_views
read_db $::env(ODB)
# west 64-bit sram turned round
foreach inst [sram_instances $sram_wide] {
  if {![string match $even_pattern [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  $inst setOrient R180
}
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
