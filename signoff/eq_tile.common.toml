# ----------------------------------------------------------------------------
# eq_tile.common.toml: sign-off settings of every tile build
# ----------------------------------------------------------------------------

# The tile and the metal-only trial on it share these: modes, port budgets,
# scan, the power goal and the power run.

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eq_tile.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/eq_tile.sdc"]
vars = { GRADE = "1125" }

# ============================================================================
# Tile port budgets (plan section 6)
# ============================================================================

# The loosest budget of every interface; each interface below tightens it.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.02, 0.311]
output_ns = [-0.009, 0.431]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.02, 6.1]
output_ns = [-0.009, 4.0]

# Sample
[[timing.port]]
name      = ["sample_valid_in", "sample_in*", "sample_valid_out", "sample_out*"]
modes     = ["func"]
input_ns  = [0.01, 0.43]
output_ns = [-0.032, 0.477]

[[timing.port]]
name      = ["sample_valid_in", "sample_in*", "sample_valid_out", "sample_out*"]
modes     = ["shift"]
input_ns  = [0.01, 6.1]
output_ns = [-0.032, 4.0]

# Coefficient write
[[timing.port]]
name      = ["coef_wr_in", "coef_index_in*", "coef_value_in*", "coef_wr_out", "coef_index_out*", "coef_value_out*"]
modes     = ["func"]
input_ns  = [0.015, 0.375]
output_ns = [-0.037, 0.532]

[[timing.port]]
name      = ["coef_wr_in", "coef_index_in*", "coef_value_in*", "coef_wr_out", "coef_index_out*", "coef_value_out*"]
modes     = ["shift"]
input_ns  = [0.015, 6.1]
output_ns = [-0.037, 4.0]

# Gradient read
[[timing.port]]
name      = ["grad_rd_in", "grad_index_in*", "grad_en_in", "grad_rd_out", "grad_index_out*", "grad_en_out"]
modes     = ["func"]
input_ns  = [0.015, 0.311]
output_ns = [-0.037, 0.596]

[[timing.port]]
name      = ["grad_rd_in", "grad_index_in*", "grad_en_in", "grad_rd_out", "grad_index_out*", "grad_en_out"]
modes     = ["shift"]
input_ns  = [0.015, 6.1]
output_ns = [-0.037, 4.0]

# Gradient sum
[[timing.port]]
name      = ["grad_sum_in*", "grad_seen_in", "grad_sum_out*", "grad_seen_out"]
modes     = ["func"]
input_ns  = [-0.013, 0.353]
output_ns = [-0.009, 0.554]

[[timing.port]]
name      = ["grad_sum_in*", "grad_seen_in", "grad_sum_out*", "grad_seen_out"]
modes     = ["shift"]
input_ns  = [-0.013, 6.1]
output_ns = [-0.009, 4.0]

# Result
[[timing.port]]
name      = ["result_in*", "result_out*", "result_valid_out"]
modes     = ["func"]
input_ns  = [0.02, 0.476]
output_ns = [-0.042, 0.431]

[[timing.port]]
name      = ["result_in*", "result_out*", "result_valid_out"]
modes     = ["shift"]
input_ns  = [0.02, 6.1]
output_ns = [-0.042, 4.0]

# Scan
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.002, 0.311]
output_ns = [-0.02, 0.431]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [-0.002, 6.1]
output_ns = [-0.02, 4.0]

# Control
[[timing.port]]
name      = ["rst", "scan_en", "tile_row*", "tile_col*"]
modes     = ["func"]
input_ns  = [0.0, 0.311]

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

# Full-load power on the tile's workload at the typical corner: 90% of the
# 13.9 mW of release 1.0 (run R10)
[[goal]]
figure = "power_mw"
max    = 12.5

# The full-load case, whose first 103 cycles are the reset and the warm-up.
# The window covers the 1,000 cycles that replay the slice's power window,
# at 888 ps a cycle. The case is a variable so that the power check's
# planted fault can price the old bench case (-D power_case=tile_xi).
[vars]
power_case = "tile_load"

[power]
workload = "case=$power_case"
from_ns  = 91.464
to_ns    = 979.464
