# Shamal-EQ slice top (shamal_eq): the specification's limits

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
period_ns = 0.8889             # 1.125 GHz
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
input_ns = [0.0, 0.356]

# East: equalized samples and decisions to carrier recovery
[[timing.port]]
name = ["dout_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# North: coefficient broadcast across the slices
[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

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

# Outline at RTL freeze: 396.144 x 286.200 um, from the tiles at 58%
# utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 113400.0
