# hold repair on the routing estimate keeps 80 ps, since the first routed partition came out 32 ps below it
set route_hold_margin 0.08
set antenna_diode sg13g2_antennanp
# diodes only: with jumpers as well, repair_antennas ran over eight minutes without finishing its first
# iteration on the partition, and diodes alone cleared 70 nets in 4 s
set antenna_repair 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# hold repair on the extracted routing keeps 50 ps for the difference from sign-off's own extraction
set eco_hold_margin 0.05
# The ECO's router reached one violation at its 16th iteration on the routed top of run 11 and held it
# for 20 more at 2.5 min each, so it stops at its 24th.
set eco_end_iter 24
# The ECO repairs on the wire-load model, which sees no wire length, so long nets are bounded here: 1,000 um
# split 172 nets of the routed top of run 11 (600 um split 1,003).
set eco_max_wire_length 1000
