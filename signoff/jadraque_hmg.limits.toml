kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling: twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 0.8              # 2% at 1.25 times workload power is 1.6% at workload power, half in the top

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "off", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func", "off", "bist"]
period_ns = 14.284                # exactly twice the clk period, so the timer finds the common edge
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# ports
[[timing.port]]
name = "tap*"
modes = ["func", "off", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hgt*"
modes = ["func", "off", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func", "off", "bist"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: the workload run prints FIGURE mpix_per_s
[[goal]]
figure = "bench_mpix_per_s"
min = 560

# outline from the RTL-freeze partitions, 40 um channels and the bands: 5,096.16 x 1,300.32 um
[[goal]]
figure = "die_area_um2"
max = 6626700
