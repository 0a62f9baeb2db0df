set design hmg_strip
set blocks {}

# synthesis
set clock_period_ps 7142
set blackboxes {}
set keep_units 0

# constraints
set flow_sdc {constraints/hmg_strip/clocks.sdc constraints/hmg_strip/ports.sdc}
set mode_sdc(func) {constraints/hmg_strip/clocks.sdc constraints/hmg_strip/func.sdc constraints/hmg_strip/ports.sdc}
set mode_sdc(bist) {constraints/hmg_strip/clocks.sdc constraints/hmg_strip/bist.sdc constraints/hmg_strip/ports.sdc}
set mode_sdc(shift) {constraints/hmg_strip/clocks_shift.sdc constraints/hmg_strip/shift.sdc constraints/hmg_strip/ports.sdc}

# floorplan
set utilisation 0.53
set repair_growth 1.05
set aspect [expr {1120.0 / 1260.0}]
set die_margin 4.8
set halo 10.0
set keepout 20.0
set keepout_density 40
set sram_wide RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_narrow RM_IHPSG13_1P_256x48_c2_bm_bist
set even_pattern {*even*}
set odd_pattern {*odd*}

# pins
set north_pins {clk rst_n tap_valid tap_data* flush cfg_* bist_start bist_done bist_fail* scan_en test_mode scan_in*}
set south_pins {hgt_valid hgt_data* scan_out*}
set pin_layers {Metal2 Metal4}

# power grid
set power_nets {VDD}
set ground_nets {VSS}
set supply_pin_layer TopMetal1
set strap_width 8.0

# scan
set scan_masters {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable scan_en
set chain_limit 2000
set chains {{0 clk} {1 clk}}
set sync_first_stages {}

# placement
set place_density 0.62
set placement_modes {-timing_driven -routability_driven}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_margin 0.05
set setup_repair_options {}
set hold_margin 0.02
