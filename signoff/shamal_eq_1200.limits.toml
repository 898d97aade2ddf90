# Shamal-EQ slice top at the 1.2 GHz speed grade (shamal_eq_1200): the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# West: samples from the dispersion slice
[[timing.port]]
name = ["din_*"]
modes = ["func"]
input_ns = [0.0, 0.334]        # 356 ps at 1.125 GHz, scaled with the period

# East: equalized samples and decisions to carrier recovery
[[timing.port]]
name = ["dout_*"]
modes = ["func"]
output_ns = [0.0, 0.375]       # 400 ps at 1.125 GHz, scaled with the period

# North: coefficient broadcast across the slices
[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 0.459]        # 489 ps at 1.125 GHz, scaled with the period
output_ns = [0.0, 0.459]

# South: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Other synchronous ports: half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: four samples per rail every cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

# Latency, sample in to equalized out
[[goal]]
figure = "bench_latency_cycles"
max = 12.0

# Outline, pins and layers as at 1.125 GHz: 396.144 x 286.200 um
[[goal]]
figure = "die_area_um2"
max = 113400.0
