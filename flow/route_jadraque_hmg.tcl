# hold repair on the routing estimate keeps 80 ps, since the first routed partition came out 32 ps below it
set route_hold_margin 0.08
set antenna_diode sg13g2_antennanp
# repair_antennas ran over eight minutes without finishing its first iteration here, so it is left to a later pass
set antenna_repair 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
