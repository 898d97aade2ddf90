# ----------------------------------------------------------------------------
# shamal_eq_1200.toml: sign-off of the slice top at 1.2 GHz
# ----------------------------------------------------------------------------

include  = ["signoff/shamal_eq_1200.limits.toml", "signoff/shamal_eq.common.toml"]
design   = "designs/shamal_eq_1200.json"
patience = 4

[files]
synth = "build/g1200/shamal_eq/1_synth/shamal_eq.v"
def   = "build/g1200/shamal_eq/final/shamal_eq.def"
gds   = "build/g1200/shamal_eq/final/shamal_eq.gds"

# The tile's final views; an early run may point at the placed tile's views.
[vars]
tile_views = "build/g1200/eq_tile/final"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shamal_eq.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/shamal_eq.sdc"]
vars = { GRADE = "1200" }

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name   = "eq_tile"
lef    = "$tile_views/eq_tile.lef"
gds    = "build/g1200/eq_tile/final/eq_tile.gds"
lib    = { slow = "$tile_views/eq_tile_SS.lib", typical = "$tile_views/eq_tile_TT.lib", fast = "$tile_views/eq_tile_FF.lib" }
report = "build/signoff/eq_tile_1200/report.json"

# ============================================================================
# Power goal
# ============================================================================

# The energy per sample of 1.125 GHz: 213.4 mW scaled by 1200/1125
[[goal]]
figure = "power_mw"
max    = 227.6

# The top's own cells are priced over the slice's full-load window, the
# 1,000 cycles from core cycle 4,000 of the workload case in which every
# engine adapts, as in the gate-level power check (833.3 ps a cycle).
[power]
from_ns = 3328.0
to_ns   = 4161.3

# ============================================================================
# Planted faults
# ============================================================================

# A leader whose update has a step of 15 writes again, as before release
# 1.6: the hold parts of the runs ring and saturation must fail.
[[fault]]
patch = "tests/faults/no_step15_hold.patch"
fails = "bench"
