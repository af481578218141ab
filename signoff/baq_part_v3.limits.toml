kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
# the partition share of the 3% static drop
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# sustained workload at full rate on all four carriers
[[goal]]
figure = "bench_lost_samples"
max = 0

# outline at the RTL freeze: 53% starting utilization, near 1.6:1
[[goal]]
figure = "die_area_um2"
max = 1652000
