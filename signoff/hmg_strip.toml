include = "signoff/hmg_strip.limits.toml"
design = "designs/hmg_strip.json"

[files]
synth = "build/hmg_strip/1_synth.v"
odb = "build/hmg_strip/6_final.odb"
gds = "build/hmg_strip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/hmg_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/hmg_sram_models.sv"]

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

# The top feeds VDD (VDD_MRG there) only at the south ends of the partition's VDD straps and VSS at both
# ends of its VSS straps (flow/pdn_jadraque_hmg.tcl), so the drop up the straps is the partition's own.
# Power is averaged over the bench's full-rate window (FIGURE workload_from_ns and workload_to_ns).
[power]
mode = "func"
from_ns = 5817.2
to_ns = 88493.0
sources.VDD = [["TopMetal1", 56.20, 0.82], ["TopMetal1", 131.80, 0.82], ["TopMetal1", 207.40, 0.82], ["TopMetal1", 283.00, 0.82], ["TopMetal1", 358.60, 0.82], ["TopMetal1", 434.20, 0.82], ["TopMetal1", 509.80, 0.82], ["TopMetal1", 585.40, 0.82], ["TopMetal1", 661.00, 0.82], ["TopMetal1", 736.60, 0.82], ["TopMetal1", 812.20, 0.82], ["TopMetal1", 887.80, 0.82], ["TopMetal1", 963.40, 0.82], ["TopMetal1", 1039.00, 0.82], ["TopMetal1", 1114.60, 0.82], ["TopMetal1", 1190.20, 0.82]]
sources.VSS = [["TopMetal1", 18.40, 0.82], ["TopMetal1", 94.00, 0.82], ["TopMetal1", 169.60, 0.82], ["TopMetal1", 245.20, 0.82], ["TopMetal1", 320.80, 0.82], ["TopMetal1", 396.40, 0.82], ["TopMetal1", 472.00, 0.82], ["TopMetal1", 547.60, 0.82], ["TopMetal1", 623.20, 0.82], ["TopMetal1", 698.80, 0.82], ["TopMetal1", 774.40, 0.82], ["TopMetal1", 850.00, 0.82], ["TopMetal1", 925.60, 0.82], ["TopMetal1", 1001.20, 0.82], ["TopMetal1", 1076.80, 0.82], ["TopMetal1", 1152.40, 0.82], ["TopMetal1", 18.40, 1076.48], ["TopMetal1", 94.00, 1076.48], ["TopMetal1", 169.60, 1076.48], ["TopMetal1", 245.20, 1076.48], ["TopMetal1", 320.80, 1076.48], ["TopMetal1", 396.40, 1076.48], ["TopMetal1", 472.00, 1076.48], ["TopMetal1", 547.60, 1076.48], ["TopMetal1", 623.20, 1076.48], ["TopMetal1", 698.80, 1076.48], ["TopMetal1", 774.40, 1076.48], ["TopMetal1", 850.00, 1076.48], ["TopMetal1", 925.60, 1076.48], ["TopMetal1", 1001.20, 1076.48], ["TopMetal1", 1076.80, 1076.48], ["TopMetal1", 1152.40, 1076.48]]
