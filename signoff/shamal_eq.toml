# ----------------------------------------------------------------------------
# shamal_eq.toml: sign-off configuration of the slice top
# ----------------------------------------------------------------------------

include  = ["signoff/shamal_eq.limits.toml", "signoff/shamal_eq.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/shamal_eq/1_synth/shamal_eq.v"
def   = "build/shamal_eq/final/shamal_eq.def"
gds   = "build/shamal_eq/final/shamal_eq.gds"

# The tile's final views; an early run may point at the placed tile's views.
[vars]
tile_views = "build/eq_tile/final"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shamal_eq.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shamal_eq.sdc"]
vars = { GRADE = "1125" }

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "eq_tile"
lef  = "$tile_views/eq_tile.lef"
gds  = "build/eq_tile/final/eq_tile.gds"
lib  = { slow = "$tile_views/eq_tile_SS.lib", typical = "$tile_views/eq_tile_TT.lib", fast = "$tile_views/eq_tile_FF.lib" }

# ============================================================================
# Power goal
# ============================================================================

# Full-load power on the slice's workload at the typical corner, the tiles
# at their own sign-off figure: 90% of the 237.1 mW of release 1.0 (run
# R10). The whole-slice gate-level figure of the idle check stands beside
# it in the release note.
[[goal]]
figure = "power_mw"
max    = 213.4

