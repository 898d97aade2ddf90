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


# The top's own cells are priced over the slice's full-load window, the
# 1,000 cycles from core cycle 4,000 of the workload case in which every
# engine adapts, as in the gate-level power check (888.9 ps a cycle).
[power]
from_ns = 3552.0
to_ns   = 4440.9

# ============================================================================
# Planted faults
# ============================================================================

# A leader whose update has a step of 15 writes again, as before release
# 1.6: the hold parts of the runs ring and saturation must fail.
[[fault]]
patch = "tests/faults/no_step15_hold.patch"
fails = "bench"
