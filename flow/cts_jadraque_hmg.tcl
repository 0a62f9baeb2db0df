set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter 60
# the trunk spans 5 mm, where a buffer every 100 um gave 5.5 ns of insertion
set buffer_distance 300
set sram_feeds {}
# aclk is delayed at its root to meet clk at the crossing registers
set root_insertion {aclk clk}
# the register file's tree is short, so its root needs some 4 ns, which delay cells give in a few stages
set root_delay_cell sg13g2_dlygate4sd3_1
# the tree builder's own branch to the registers, apart from the partitions' clock pins
set register_tree_root clk_regs
