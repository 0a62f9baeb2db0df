# hold repair on the routing estimate keeps 80 ps, since the first routed partition came out 32 ps below it
set route_hold_margin 0.08
set antenna_diode sg13g2_antennanp
# diodes only: with jumpers as well, repair_antennas ran over eight minutes without finishing its first
# iteration on the partition, and diodes alone cleared 70 nets in 4 s
set antenna_repair 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# repair on the flow's extraction keeps the partition's margins for the difference from the sign-off's
set eco_setup_margin 0.35
set eco_hold_margin 0.08
# The ECO extracts as the sign-off does: the kit's cut resistances (the tech LEF gives Via3 none) and the
# capacitance of each corner scaled by the kit's factor. Run 18's ECO read setup +0.074 ns on its nominal
# extraction where sign-off read -0.350 ns, and 55 pins over the 1 ns edge where the flow saw none.
set eco_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_corner_cap {slow 1.12 fast 0.88}
# drivers of edges over 0.85 ns on that extraction are sized up, 15% under the limit for the final reroute
set eco_slew_sizing 0.85
# The ECO reroutes only the nets on cells that it adds, resizes or moves. Clearing every signal wire and
# routing all 20,614 nets again (runs 18 to 24) detoured three configuration nets to strip 2 by about
# 4.8 mm, which the route before the ECO had drawn under the slew limit.
set eco_reroute incremental
set eco_slew_buffer sg13g2_buf_8
# The first round gives a resized cell that legalising moves over 40 um its former master back in its
# former place, and a later round buffers its net. On run 34's routed top, twelve of the north band's
# 250 um bins, three over each partition, are 73% to 96% full (the others at most 37%), and the first round
# otherwise moved 52 resized cells over 40 um there (at most 288.5 um); the detailed route of the 474 nets
# that it touched still had 82 violations after twelve iterations and over three hours. On run 26's route
# the same bound left the flow's setup at -0.461 ns after the first round (+0.135 ns without); each later
# round repairs setup where it is missed.
set eco_max_move 40
# Up to three more rounds repair what a round's reroute left (run 26: 8 pins over 1 ns and a hold miss of
# 19 ps at the sign-off, after one round). A later round legalises a resized cell within 40 um or gives it
# its former master back, and the round after it buffers that cell's net (legalise_changed): in a scratch
# repeat of run 31's second round the legaliser moved a resized flop 262 um and a resized buffer 111 um,
# and its third round found one more flop with no gap.
set eco_rounds 4
set eco_later_max_move 40
# The top keeps 1,000 um, not the 500 um of the 1 ns edge (Specification, Wire length): at 500 um the new
# buffers' incremental global route stopped on congestion along the north band (GRT-0232).
set max_wire_length 1000
# Routing on the top derates Metal3 and Metal5 by 10% where placement estimated 15%: at 15%, 89 overflows
# stayed over the tap FIFOs after 30 iterations, each one or two tracks over a gcell's 25.
set layer_adjustments {Metal2 0.3 Metal3 0.10 Metal4 0.15 Metal5 0.10}

# Each partition output's net is kept from repair, and a diode beside its clamp is the one cell that may join
# it, so antenna repair runs with the kept nets released. It runs one iteration a call, since the second
# iteration on the global routes stopped the router (GRT-0232, congestion too high after 25 diodes).
rename repair_antennas repair_antennas_on_free_nets
proc repair_antennas {args} {
  set at [lsearch -exact $args -iterations]
  if {$at >= 0} { lset args [expr {$at + 1}] 1 }
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  uplevel 1 [list repair_antennas_on_free_nets {*}$args]
  foreach net $kept { $net setDoNotTouch 1 }
}

# Setup repair on the top removes no buffers: a removal inside the incremental global route stopped the
# router with an edge usage of 65535 (GRT-0228).
lappend setup_repair_options -skip_buffer_removal

# Global routing's estimate takes the platform's layer resistance and capacitance for every corner, and
# sign-off scales capacitance by the kit's factor at each corner. The top's stages from global routing on
# estimate each corner with that factor too, so that repair before routing sees the slow corner's delays.
rename set_layers set_layers_nominal
proc set_layers {} {
  global platform
  set_layers_nominal
  rename ::set_layer_rc ::set_layer_rc_nominal
  rename ::set_wire_rc ::set_wire_rc_nominal
  foreach {corner scale} $::eco_corner_cap {
    foreach command {set_layer_rc set_wire_rc} {
      proc ::$command {args} [format {
        set at [lsearch -exact $args -capacitance]
        if {$at >= 0} { lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * %s}] }
        ::%s_nominal {*}$args -corner %s
      } $scale $command $corner]
    }
    source $platform/setRC.tcl
  }
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::set_layer_rc_nominal ::set_layer_rc
  rename ::set_wire_rc_nominal ::set_wire_rc
}
