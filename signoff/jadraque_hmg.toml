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
model = ["tb/hmg_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/hmg_sram_models.sv"]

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

# asynchronous inputs, each with its synchroniser (Interface, Power control and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_power_good_sync.first_stage_reg"]
reason = "the power switch's power-good input is asynchronous to clk and enters a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
to = ["u_off_request_sync.first_stage_reg"]
reason = "the power-off request is asynchronous to clk and enters a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.held_n_reg"]
reason = "rst_n is asynchronous; it clears the first register of a three-stage synchroniser on clk at once, and the last two stages give both edges of the core reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_strip*.scan_in"]
reason = "scan inputs reach the partitions' chains; in func, off and bist scan_en is 0 and nothing captures them, and shift mode times them against its 40 ns clocks"

# ports that the register map leaves unused (Interface, Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers sit at word addresses and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 15, so the upper write data and its byte strobes are never stored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in the application"

# the six TopMetal2 taps of each rail, as flow/pdn_jadraque_hmg.tcl draws them (its report supply_taps.txt)
# power is averaged over the bench's full-rate window (FIGURE workload_from_ns and workload_to_ns)
[power]
mode = "func"
from_ns = 5817.2
to_ns = 88493.0
sources.VDD_AON = [["TopMetal2", 428.68, 1233.32], ["TopMetal2", 1276.44, 1233.32], ["TopMetal2", 2124.20, 1233.32], ["TopMetal2", 2971.96, 1233.32], ["TopMetal2", 3819.72, 1233.32], ["TopMetal2", 4667.48, 1233.32]]
sources.VDD_MRG = [["TopMetal2", 560.68, 9.75], ["TopMetal2", 1381.56, 9.75], ["TopMetal2", 2202.44, 9.75], ["TopMetal2", 3023.32, 9.75], ["TopMetal2", 3844.20, 9.75], ["TopMetal2", 4665.08, 9.75]]
sources.VSS = [["TopMetal2", 852.56, 1287.32], ["TopMetal2", 2548.08, 1287.32], ["TopMetal2", 4243.60, 1287.32], ["TopMetal2", 852.56, 31.00], ["TopMetal2", 2548.08, 31.00], ["TopMetal2", 4243.60, 31.00]]
