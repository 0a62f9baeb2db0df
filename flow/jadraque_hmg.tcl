set design jadraque_hmg
set blocks {hmg_strip}

# synthesis
set clock_period_ps 7142
set blackboxes {hmg_strip}
# gates keep their unit's name, for the floorplan's regions
set keep_units 1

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
# Band heights from the horizontal traffic that each band carries. The plan's bands of about 120 and 100 um
# left 122 nets detoured by over 800 um out of the full north band after the clock tree (the tap FIFOs,
# configuration buses and tap data on Metal3 and Metal5). Bands of 162.5 and 60.5 um moved the detours into
# the south band (26 nets, output FIFO and status buses to the register file). Counted across the die, the
# north band carries up to about 470 nets and the south band up to about 300 (136 and 87 um of the outline's
# 223 um), and the north band gets a little more: 139.9 and 83.2 um, inside the plan's 20 um about each.
set north_band 139.0
set south_band 84.0
set die_margin 4.8
set halo 4.0
set align_half_width 80.0

# pins
# Each FIFO's die pins stand in the partition's pin order over about the width that the FIFO's cells take at
# the placement density, centred on the partition's pins of that bus.
set tap_pin_spread 600.0
set hgt_pin_spread 240.0
set west_pins {rst_n s_axi_* irq pwr_* test_mode scan_*}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# power grid
set power_nets {VDD_AON VDD_MRG}
set ground_nets {VSS}
set supply_pin_layer TopMetal2
set supply_taps 6
set switched_rail {1.0 18.5}
set band_strap_width 12.0
# TopMetal2 rails and straps of the top's grid (Specification, Power grid)
set north_vss_rails {24.0 24.0}
set north_aon_rail 16.0
set south_vss_rails {15.0 15.0}
set south_aon_rail 14.0
# rails run the die's length side by side, so they keep the kit's wide-metal spacing
set rail_spacing 5.0
set pin_strap_width 20.0
set band_strap_offset 22.0
set strap_width 10.0
set strap_spacing 5.0
set straps_per_strip 16

# scan
set scan_masters {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable scan_en
set scan_enable_tree flow/scan_tree_jadraque_hmg.tcl
set scan_enable_cell sg13g2_buf_8
set chain_limit 2000
set chains {{8 clk} {9 clk} {10 clk} {11 aclk}}
# synchroniser stages that end no chain: the first of each, and the first two of each reset synchroniser
set sync_first_stages {*.first_stage_reg *u_reset_sync.stage\[0\]_reg *u_core_reset.stage\[0\]_reg *u_register_reset.stage\[0\]_reg *.held_n_reg}

# placement
# At 0.65 the bands filled so far that global routing after the clock tree found 81,465 overflows; at 0.60, 789.
# At 0.60 the north band's 250 um bins over the tap FIFOs were 55% to 76% full after placement and up to 91%
# after the global route's repairs and diodes (cell area over the band's rows), and the ECO's detailed route
# did not converge there. At 0.50 (a scratch run from the same floorplan to the global route, 4 threads) the
# same bins are 53% to 66% and up to 81%, the global route has no overflow, and its setup slack is -0.085 ns
# (TNS -0.156 ns) where 0.60 gave -0.242 ns (TNS -4.299 ns).
set place_density 0.50
set unit_regions flow/regions_jadraque_hmg.tcl
# Wire length alone, with each unit held to its region. Routability mode gave up with 77% of tiles over
# (GPL-0089) in the thin bands, and timing-driven mode stops in its buffering (RSZ-2008) on a net that
# leaves its region, since the fences leave no room for a buffer along it.
set placement_modes {}
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
# the bands carry the configuration buses across the die on Metal3 and Metal5 alone, so they keep more of them
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set setup_margin 0.05
# a pin swap on a clamp would move the partition's kept net to its other input (ODB-0373)
set setup_repair_options {-skip_pin_swap}
set hold_margin 0.02

# Every mission mode makes scan_out a false path (the func, off and bist constraints), and shift times it at
# 40 ns. Setup repair with scan held off therefore leaves it out as those modes do: timed at the flow's
# 7.142 ns, the isolation register's path through the clamps to the west pins drew a chain of twelve 16x
# buffers at global routing. Hold repair, with scan free, still times it.
# (Synthesis reads this file too, without the flow's procedures.)
if {[info commands hold_scan_off] ne ""} {
  rename hold_scan_off hold_scan_off_everywhere
  proc hold_scan_off {} {
    hold_scan_off_everywhere
    set_false_path -setup -to [get_ports {scan_out[*]}]
  }
  rename free_scan free_scan_everywhere
  proc free_scan {} {
    free_scan_everywhere
    unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
  }
}
