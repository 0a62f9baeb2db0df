source flow/common.tcl
source flow/$::env(LEVEL).tcl
load_stage 2_floorplan

# muxed scan flops in place of plain ones, by odb before the grid, since scan_replace crashes on this kit once the grid exists
set block [ord::get_db_block]
set twins [dict create {*}$scan_masters]
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

save_stage 3_scan
