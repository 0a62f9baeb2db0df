set design jadraque_hmg
set blocks {hmg_strip}

# synthesis
set clock_period_ps 7142
set blackboxes {hmg_strip}

# constraints
set flow_sdc {constraints/jadraque_hmg/clocks.sdc constraints/jadraque_hmg/ports.sdc}
set mode_sdc(func) {constraints/jadraque_hmg/clocks.sdc constraints/jadraque_hmg/func.sdc constraints/jadraque_hmg/ports.sdc}
set mode_sdc(off) {constraints/jadraque_hmg/clocks.sdc constraints/jadraque_hmg/off.sdc constraints/jadraque_hmg/ports.sdc}
set mode_sdc(bist) {constraints/jadraque_hmg/clocks.sdc constraints/jadraque_hmg/bist.sdc constraints/jadraque_hmg/ports.sdc}
set mode_sdc(shift) {constraints/jadraque_hmg/clocks_shift.sdc constraints/jadraque_hmg/shift.sdc constraints/jadraque_hmg/ports.sdc}

# floorplan
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
set west_region 150.0
set channel 40.0
set east_margin 20.0
set north_band 120.0
set south_band 100.0
set die_margin 4.8
set halo 4.0

# pins
set west_pins {rst_n s_axi_* irq pwr_* test_mode scan_*}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# power grid
set power_nets {VDD_AON VDD_MRG}
set ground_nets {VSS}
set supply_pin_layer TopMetal2
set supply_taps 6

# scan
set scan_masters {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable scan_en
set chain_limit 2000
set chains {{8 clk} {9 clk} {10 clk} {11 aclk}}
# first stages of the hmg_sync2 and hmg_reset_sync instances
set sync_first_stages {*.first_stage_reg *u_reset_sync.stage\[0\]_reg *u_core_reset.stage\[0\]_reg}

# placement
set place_density 0.60
# Routability mode gave up with 77% of tiles over (GPL-0089) in the thin bands and spread each output
# FIFO over the whole south band, so the top places for timing and wire length alone.
set placement_modes {-timing_driven -timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20}
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
# the bands carry the configuration buses across the die on Metal3 and Metal5 alone, so they keep more of them
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set setup_margin 0.05
set hold_margin 0.02
