# hold repair on the routing estimate keeps 80 ps, since the first routed partition came out 32 ps below it
set route_hold_margin 0.08
set antenna_diode sg13g2_antennanp
# diodes only: with jumpers as well, repair_antennas ran over eight minutes without finishing its first
# iteration on the partition, and diodes alone cleared 70 nets in 4 s
set antenna_repair 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Repair on the flow's extraction keeps margins for the difference from the sign-off's, which read the
# partition 0.16 ns worse in setup (rst_n into a clock gate) and 16 ps worse in hold.
set eco_setup_margin 0.35
set eco_hold_margin 0.08
# Drivers of edges over 85% of a pin's limit on the ECO's extraction are sized up ahead of its reroute.
set eco_slew_sizing 0.85
# A second round repairs what the redraw left, on an extraction like the sign-off's (the kit's cut
# resistances and each corner's capacitance scale). With the port diodes, the redraw took an SRAM's BIST
# address to 0.6165 ns at the sign-off against its 0.5952 ns, on a 550 um net from a 2x buffer.
# A third round, run only when the second changed cells, repairs what the second's reroute left.
set eco_rounds 3
# a later round buffers the net of a driver of the largest size whose edge is slow (size_slow_drivers)
set eco_slew_buffer sg13g2_buf_8
set eco_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_corner_cap {slow 1.12 fast 0.88}
# from the 1 ns edge with a 1x buffer as its driver (Specification, Wire length)
set max_wire_length 500
# Routing derates Metal3 and Metal5 less than placement did. With the input diodes, which legalisation then
# put about 58 um from their gates in the full rows under the north pins, the ECO's global route stopped
# with 24 gcells there one to four tracks over on the horizontal layers (GRT-0116).
set layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.05}
