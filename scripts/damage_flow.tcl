source flow/common.tcl
source flow/$::env(LEVEL).tcl
read_views
read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(CASE) {
  port {
    # a port that the constraints name disappears
    [$block findBTerm flush] rename flush_gone
  }
  supply {
    # one cell loses its power pin
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL"} { $iterm disconnect; break }
    }
  }
  macro {
    # one sram one database unit off the manufacturing grid
    set inst [lindex [sram_instances $sram_narrow] 0]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
  }
  clock {
    # one flop loses its clock
    foreach inst [$block getInsts] {
      if {![string match *dfrbp* [[$inst getMaster] getName]]} continue
      [$inst findITerm CLK] disconnect
      break
    }
  }
}

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
