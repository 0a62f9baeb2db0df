include = "signoff/jadraque_hmg.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/jadraque_hmg/1_synth.v"
odb = "build/jadraque_hmg/6_place.odb"
gds = "build/jadraque_hmg/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "hmg_strip"
lef = "build/hmg_strip/views/hmg_strip.lef"
lib = { slow = "build/hmg_strip/views/hmg_strip_slow.lib", typical = "build/hmg_strip/views/hmg_strip_typ.lib", fast = "build/hmg_strip/views/hmg_strip_fast.lib" }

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
