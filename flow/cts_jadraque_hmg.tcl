set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter 60
set buffer_distance 300
set sram_feeds {}
# aclk is delayed at its root to meet clk at the crossing registers
set root_insertion {aclk clk}
# buffers rather than delay cells, whose 0.5 ns steps overshot by 0.45 ns
set root_delay_cell sg13g2_buf_16
# own trunk along the north band, a tap above each partition's clock pin and one in the west region
set clock_trunk 1
set trunk_buffer sg13g2_buf_16
set trunk_spacing 420.0
set trunk_y 1250.0
set tap_y 1200.0
set west_tap_x 75.0
set west_tap_y 700.0
set branch_drop 12.0
# the south band's chains end at its middle, and sinks below the partitions' middle join them
set south_y 50.0
set south_top 636.0
