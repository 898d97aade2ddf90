# Shamal-EQ tile at the 1.2 GHz speed grade (eq_tile_1200): the specification's limits

kind = "block"
kit = "asap7"
cells = 56000                  # twice the tile's estimate of 28,000

[limits]
ir_drop_pct = 0.5              # the tile's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline, pins and layers as at 1.125 GHz: 81.648 x 60.480 um
[[goal]]
figure = "die_area_um2"
max = 4940.0
