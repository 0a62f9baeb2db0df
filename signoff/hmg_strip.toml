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
sdc = ["constraints/hmg_strip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmg_strip/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hmg_strip/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in the application"
