set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter 60
set buffer_distance 100
# srams, the clock gates of their capture registers and those registers, bank by bank
set sram_feeds {
  u_row_store.u_sram64_even.u_macro {u_row_store.g_capture\[0\].u_gate_capture.u_cell} u_row_store.capture_even*_reg/CLK
  u_row_store.u_sram48_even.u_macro {u_row_store.g_capture\[0\].u_gate_capture.u_cell} u_row_store.capture_even*_reg/CLK
  u_row_store.u_sram64_odd.u_macro {u_row_store.g_capture\[1\].u_gate_capture.u_cell} u_row_store.capture_odd*_reg/CLK
  u_row_store.u_sram48_odd.u_macro {u_row_store.g_capture\[1\].u_gate_capture.u_cell} u_row_store.capture_odd*_reg/CLK
}
# each sram is clocked this far ahead of its capture registers, which keeps it inside the skew limit
set sram_lead 0.3
set sram_clock_buffer sg13g2_buf_8
set root_insertion {}
set root_delay_cell sg13g2_buf_16
set clock_trunk 0
