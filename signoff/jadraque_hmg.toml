include = "signoff/jadraque_hmg.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/jadraque_hmg/1_synth.v"
odb = "build/jadraque_hmg/6_final.odb"
gds = "build/jadraque_hmg/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jadraque_hmg/func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/jadraque_hmg/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jadraque_hmg/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jadraque_hmg/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in the application"
