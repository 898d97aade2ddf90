# ----------------------------------------------------------------------------
# eq_tile_1200.toml: sign-off of the equalizer tile at 1.2 GHz
# ----------------------------------------------------------------------------

include = ["signoff/eq_tile_1200.limits.toml"]
design  = "designs/eq_tile_1200.json"

[files]
synth = "build/g1200/eq_tile/1_synth/eq_tile.v"
def   = "build/g1200/eq_tile/final/eq_tile.def"
gds   = "build/g1200/eq_tile/final/eq_tile.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eq_tile.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/eq_tile.sdc"]
vars = { GRADE = "1200" }

# ============================================================================
# Tile port budgets at 1.2 GHz (plan section 6)
# ============================================================================

# The loosest budget of every interface; each interface below tightens it.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.02, 0.281]
output_ns = [-0.009, 0.353]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.02, 6.1]
output_ns = [-0.009, 4.0]

# Sample
[[timing.port]]
name      = ["sample_valid_in", "sample_in*", "sample_valid_out", "sample_out*"]
modes     = ["func"]
input_ns  = [0.01, 0.411]
output_ns = [-0.032, 0.441]

[[timing.port]]
name      = ["sample_valid_in", "sample_in*", "sample_valid_out", "sample_out*"]
modes     = ["shift"]
input_ns  = [0.01, 6.1]
output_ns = [-0.032, 4.0]

# Coefficient write
[[timing.port]]
name      = ["coef_wr_in", "coef_index_in*", "coef_value_in*", "coef_wr_out", "coef_index_out*", "coef_value_out*"]
modes     = ["func"]
input_ns  = [0.015, 0.373]
output_ns = [-0.037, 0.479]

[[timing.port]]
name      = ["coef_wr_in", "coef_index_in*", "coef_value_in*", "coef_wr_out", "coef_index_out*", "coef_value_out*"]
modes     = ["shift"]
input_ns  = [0.015, 6.1]
output_ns = [-0.037, 4.0]

# Gradient read
[[timing.port]]
name      = ["grad_rd_in", "grad_index_in*", "grad_en_in", "grad_rd_out", "grad_index_out*", "grad_en_out"]
modes     = ["func"]
input_ns  = [0.015, 0.281]
output_ns = [-0.037, 0.571]

[[timing.port]]
name      = ["grad_rd_in", "grad_index_in*", "grad_en_in", "grad_rd_out", "grad_index_out*", "grad_en_out"]
modes     = ["shift"]
input_ns  = [0.015, 6.1]
output_ns = [-0.037, 4.0]

# Gradient sum
[[timing.port]]
name      = ["grad_sum_in*", "grad_seen_in", "grad_sum_out*", "grad_seen_out"]
modes     = ["func"]
input_ns  = [-0.013, 0.332]
output_ns = [-0.009, 0.52]

[[timing.port]]
name      = ["grad_sum_in*", "grad_seen_in", "grad_sum_out*", "grad_seen_out"]
modes     = ["shift"]
input_ns  = [-0.013, 6.1]
output_ns = [-0.009, 4.0]

# Result
[[timing.port]]
name      = ["result_in*", "result_out*", "result_valid_out"]
modes     = ["func"]
input_ns  = [0.02, 0.499]
output_ns = [-0.042, 0.353]

[[timing.port]]
name      = ["result_in*", "result_out*", "result_valid_out"]
modes     = ["shift"]
input_ns  = [0.02, 6.1]
output_ns = [-0.042, 4.0]

# Scan
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.002, 0.281]
output_ns = [-0.02, 0.353]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [-0.002, 6.1]
output_ns = [-0.02, 4.0]

# Control
[[timing.port]]
name      = ["rst", "scan_en", "tile_row*", "tile_col*"]
modes     = ["func"]
input_ns  = [0.0, 0.29]

[[timing.port]]
name      = ["rst", "scan_en", "tile_row*", "tile_col*"]
modes     = ["shift"]
input_ns  = [0.0, 6.1]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# ============================================================================
# Power
# ============================================================================

# The energy per sample of 1.125 GHz: 12.5 mW scaled by 1200/1125
[[goal]]
figure = "power_mw"
max    = 13.33

# The full-load case over the same 1,000 cycles as at 1.125 GHz, at 832 ps
# a cycle
[vars]
power_case = "tile_load"

[power]
workload = "case=$power_case,case_dir=cases_1200"
from_ns  = 85.696
to_ns    = 917.696
