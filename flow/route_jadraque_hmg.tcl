# hold repair on the routing estimate keeps 80 ps, since the first routed partition came out 32 ps below it
set route_hold_margin 0.08
set antenna_diode sg13g2_antennanp
# diodes only: with jumpers as well, repair_antennas ran over eight minutes without finishing its first
# iteration on the partition, and diodes alone cleared 70 nets in 4 s
set antenna_repair 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# hold repair on the extracted routing keeps 50 ps for the difference from sign-off's own extraction
set eco_hold_margin 0.05
# The ECO only extracts and reports (see the ECO stage): the top's rerouting after repair did not converge
# in an hour at commit 5c1e2e3.
set eco_repair 0
# Global routing's repair bounds wire length, which the estimate hid: 1,000 um split 172 nets of the routed
# top of run 11 (600 um split 1,003).
set max_wire_length 1000
