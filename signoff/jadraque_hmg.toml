include = "signoff/jadraque_hmg.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
# the die is 5 mm wide, so the decks and the timer take longer than the defaults allow
patience = 3

[files]
synth = "build/jadraque_hmg/1_synth.v"
odb = "build/jadraque_hmg/6_final.odb"
gds = "build/jadraque_hmg/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "hmg_strip"
lef = "build/hmg_strip/final/hmg_strip.lef"
gds = "build/hmg_strip/final/6_final.gds"
lib = { slow = "build/hmg_strip/final/hmg_strip_slow.lib", typical = "build/hmg_strip/final/hmg_strip_typ.lib", fast = "build/hmg_strip/final/hmg_strip_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/jadraque_hmg/clocks.sdc", "constraints/jadraque_hmg/func.sdc", "constraints/jadraque_hmg/ports.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/jadraque_hmg/clocks.sdc", "constraints/jadraque_hmg/off.sdc", "constraints/jadraque_hmg/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jadraque_hmg/clocks_shift.sdc", "constraints/jadraque_hmg/shift.sdc", "constraints/jadraque_hmg/ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jadraque_hmg/clocks.sdc", "constraints/jadraque_hmg/bist.sdc", "constraints/jadraque_hmg/ports.sdc"]

# ports that the specification's budgets leave out, as the constraints time them
[[timing.port]]
name = "irq"
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pwr_off_ack"
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tap*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hgt*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in the application"

# the six TopMetal2 taps of each rail, as flow/pdn_jadraque_hmg.tcl draws them (its report supply_taps.txt)
[power]
mode = "func"
sources.VDD_AON = [["TopMetal2", 428.68, 1257.56], ["TopMetal2", 1276.44, 1257.56], ["TopMetal2", 2124.20, 1257.56], ["TopMetal2", 2971.96, 1257.56], ["TopMetal2", 3819.72, 1257.56], ["TopMetal2", 4667.48, 1257.56]]
sources.VDD_MRG = [["TopMetal2", 560.68, 3.75], ["TopMetal2", 1381.56, 3.75], ["TopMetal2", 2202.44, 3.75], ["TopMetal2", 3023.32, 3.75], ["TopMetal2", 3844.20, 3.75], ["TopMetal2", 4665.08, 3.75]]
sources.VSS = [["TopMetal2", 852.56, 1270.89], ["TopMetal2", 2548.08, 1270.89], ["TopMetal2", 4243.60, 1270.89], ["TopMetal2", 852.56, 30.89], ["TopMetal2", 2548.08, 30.89], ["TopMetal2", 4243.60, 30.89]]
