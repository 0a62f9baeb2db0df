include = "signoff/hmg_strip.limits.toml"
design = "designs/hmg_strip.json"

[files]
synth = "build/hmg_strip/1_synth.v"
odb = "build/hmg_strip/6_final.odb"
gds = "build/hmg_strip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hmg_strip/clocks.sdc", "constraints/hmg_strip/func.sdc", "constraints/hmg_strip/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmg_strip/clocks_shift.sdc", "constraints/hmg_strip/shift.sdc", "constraints/hmg_strip/ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hmg_strip/clocks.sdc", "constraints/hmg_strip/bist.sdc", "constraints/hmg_strip/ports.sdc"]

# port budgets of the partition, shared out from the top's paths across the boundary
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "flush"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hgt_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in the application"
