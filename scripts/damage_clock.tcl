# srams moved onto the clock port net
source flow/common.tcl
source flow/hmg_strip.tcl
read_views slow
read_db $build/6_final.odb
set block [ord::get_db_block]

set port_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [sram_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $port_net
    incr moved
  }
}
if {!$moved} { fail "no sram clock pin found" }
puts "moved $moved sram clock pins onto [$port_net getName]"
write_verilog $::env(OUT).v
file copy -force $build/6_final_slow.spef $::env(OUT).spef
