source /opt/signoff/sdc.tcl

# design rules
set_max_fanout 8 [current_design]
# the library allows 2.5 ns, at which a weak gate on a long wire doubles its own delay
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]
set_load 0.010 [get_ports -filter "direction == output" *]

set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# tap links
set_input_delay {*}$core -max 2.9 [get_ports {tap*_data[*] tap*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {tap*_data[*] tap*_valid}]
set_output_delay {*}$core -max 3.6 [get_ports tap*_ready]
set_output_delay {*}$core -min 0.0 [get_ports tap*_ready]

# height links
set_output_delay {*}$core -max 3.6 [get_ports {hgt*_data[*] hgt*_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {hgt*_data[*] hgt*_valid}]
set_input_delay {*}$core -max 2.9 [get_ports hgt*_ready]
set_input_delay {*}$core -min 0.0 [get_ports hgt*_ready]

# axi4-lite
# s_axi_aresetn is asserted asynchronously and released synchronously. Its input delay times the release at the
# clears of the ready and valid outputs and at the register reset synchroniser, whose two stages take the assertion.
set_input_delay {*}$register -max 6.4 [get_ports -filter "direction == input" {s_axi_aresetn s_axi_aw* s_axi_ar* s_axi_w* s_axi_bready s_axi_rready}]
set_input_delay {*}$register -min 0.0 [get_ports -filter "direction == input" {s_axi_aresetn s_axi_aw* s_axi_ar* s_axi_w* s_axi_bready s_axi_rready}]
set_output_delay {*}$register -max 6.4 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$register -min 0.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$register -max 6.4 [get_ports irq] ;# interrupt level from the register file, read like an axi output
set_output_delay {*}$register -min 0.0 [get_ports irq]

# power control
set_output_delay {*}$core -max 3.6 [get_ports pwr_off_ack] ;# core register, read by the head like a link output
set_output_delay {*}$core -min 0.0 [get_ports pwr_off_ack]
# the power requests are asynchronous and pass two-stage synchronisers, so they are bounded to one core period instead
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {pwr_off_req pwr_good}]
# the core reset enters a three-stage synchroniser, and in test mode reaches every reset across the die through the bypass, so it gets a longer bound
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# with the bound above in place, their hold and removal checks carry no meaning
set_false_path -hold -from [get_ports {pwr_off_req pwr_good rst_n}]

# scan, chain 11 on the register clock
set_input_delay {*}$core -max 2.9 [get_ports {scan_en test_mode}] ;# tester drives them like a link input
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}] ;# tester drives scan like a link input
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$register -max 6.4 [get_ports {scan_in[11]}] ;# tester drives chain 11 like an axi input
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}] ;# tester samples scan like a link output
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$register -max 6.4 [get_ports {scan_out[11]}] ;# tester samples chain 11 like an axi output
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[11]}]
