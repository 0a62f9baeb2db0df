upf_version 2.1
set_design_top jadraque_hmg

# supplies
create_supply_port VDD_AON
create_supply_port VDD_MRG
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_MRG
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_MRG -ports VDD_MRG
connect_supply_net VSS -ports VSS

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_MRG -elements {u_strip0 u_strip1 u_strip2 u_strip3}
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_MRG -primary_power_net VDD_MRG -primary_ground_net VSS

# VDD_MRG is switched by the head's power controller outside the block, so the block holds no switch
add_port_state VDD_AON -state {on 1.2}
add_port_state VDD_MRG -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst supplies -supplies {VDD_AON VDD_MRG VSS}
add_pst_state running -pst supplies -state {on on ground}
add_pst_state strips_off -pst supplies -state {on off ground}

# isolation by the clamps already in the rtl, one and2 on VDD_AON for each partition output
set clamped_ports {}
set clamp_cells {}
foreach strip {0 1 2 3} {
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend clamped_ports u_strip$strip/hgt_data\[$bit\]
    lappend clamp_cells [list u_clamp_hgt$strip/gen_bit\[$bit\]/u_and u_strip$strip/hgt_data\[$bit\]]
  }
  lappend clamped_ports u_strip$strip/hgt_valid
  lappend clamp_cells [list u_clamp_hgt$strip/gen_bit\[18\]/u_and u_strip$strip/hgt_valid]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend clamped_ports u_strip$strip/bist_fail\[$bit\]
    lappend clamp_cells [list u_clamp_bist$strip/gen_bit\[$bit\]/u_and u_strip$strip/bist_fail\[$bit\]]
  }
  lappend clamped_ports u_strip$strip/bist_done
  lappend clamp_cells [list u_clamp_bist$strip/gen_bit\[4\]/u_and u_strip$strip/bist_done]
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend clamped_ports u_strip$strip/scan_out\[$bit\]
    lappend clamp_cells [list u_clamp_scan$strip/gen_bit\[$bit\]/u_and u_strip$strip/scan_out\[$bit\]]
  }
}

# clamp_enable is the isolation register gated off by test_mode
set_isolation iso_strips -domain PD_MRG -applies_to outputs -elements $clamped_ports \
  -clamp_value 0 -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal clamp_enable -isolation_sense high -location parent \
  -instance $clamp_cells

# the partitions' inputs come from always-on registers and need no isolation
set_isolation no_iso_inputs -domain PD_MRG -applies_to inputs -no_isolation
