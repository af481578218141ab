kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
# the top grid share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# west sample ports from the channelizer
[[timing.port]]
name = ["w0_*", "w1_*", "w2_*", "w3_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

# east streams and descriptors to the demodulators
[[timing.port]]
name = ["e0_*", "e1_*", "e2_*", "e3_*", "desc_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.3]

# ahb-lite on the fabric clock
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan on the fabric clock
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload at full rate on all 16 carriers
[[goal]]
figure = "bench_lost_samples"
max = 0

[[goal]]
figure = "bench_missed_bursts"
max = 0

# outline at the RTL freeze: four partitions, 30 um channels, west strip and east column
[[goal]]
figure = "die_area_um2"
max = 8300000
