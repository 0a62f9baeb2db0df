source /opt/signoff/sdc.tcl

# design rules
set_max_fanout 8 [current_design]
# the library allows 2.5 ns, at which a weak gate on a long wire doubles its own delay
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {rst_n tap_* flush cfg_* bist_* scan_* test_mode}]
set_load 0.010 [get_ports -filter "direction == output" *]

# the timing views leave clk undriven, because write_timing_model adds its driver to every arc
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# inputs from the north band
set clock [at_mean_arrival clk]
set_input_delay {*}$clock -max 3.0 [get_ports {tap_valid tap_data[*] flush}] ;# fifo head register and 16-word read mux in the north band
set_input_delay {*}$clock -min 0.0 [get_ports {tap_valid tap_data[*] flush}]
set_input_delay {*}$clock -max 4.0 [get_ports cfg_*] ;# shadow register in the north band, up to half the die away
set_input_delay {*}$clock -min 0.0 [get_ports cfg_*]
set_input_delay {*}$clock -max 4.0 [get_ports bist_start] ;# sequencer register in the west region, up to 4.5 mm away
set_input_delay {*}$clock -min 0.0 [get_ports bist_start]
set_input_delay {*}$clock -max 4.0 [get_ports rst_n] ;# power controller register in the west region, up to 4.5 mm away
set_input_delay {*}$clock -min 0.0 [get_ports rst_n]

# test inputs from the west edge
set_input_delay {*}$clock -max 4.0 [get_ports {scan_in[*] scan_en test_mode}] ;# block port on the west edge, up to 4.5 mm away
set_input_delay {*}$clock -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]

# outputs through the clamps
set_output_delay {*}$clock -max 3.0 [get_ports {hgt_valid hgt_data[*]}] ;# clamp, output fifo write select and setup in the south band
set_output_delay {*}$clock -min 0.0 [get_ports {hgt_valid hgt_data[*]}]
set_output_delay {*}$clock -max 4.0 [get_ports {bist_done bist_fail[*]}] ;# clamp in the north band, then up to 4.5 mm to the sequencer
set_output_delay {*}$clock -min 0.0 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$clock -max 4.0 [get_ports {scan_out[*]}] ;# clamp, then up to 4.5 mm to the west edge
set_output_delay {*}$clock -min 0.0 [get_ports {scan_out[*]}]
