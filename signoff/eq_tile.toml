# ----------------------------------------------------------------------------
# eq_tile.toml: sign-off configuration of the equalizer tile
# ----------------------------------------------------------------------------

include = "signoff/eq_tile.limits.toml"
design  = "designs/eq_tile.json"

[files]
synth = "build/eq_tile/1_synth/eq_tile.v"
def   = "build/eq_tile/final/eq_tile.def"
gds   = "build/eq_tile/final/eq_tile.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eq_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_tile.sdc"]

# ============================================================================
# Tile port budgets (plan section 6)
# ============================================================================

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.311]
output_ns = [0.0, 0.533]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
