kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the estimate of 16,000

[limits]
ir_drop_pct = 0.8              # 2% at 1.25 times workload power is 1.6% at workload power, half in the partition

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline from the RTL-freeze synthesis at 53% utilisation: 1,201.44 x 1,077.30 um
[[goal]]
figure = "die_area_um2"
max = 1294400
