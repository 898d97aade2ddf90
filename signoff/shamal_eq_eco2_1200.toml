# ----------------------------------------------------------------------------
# shamal_eq_eco2_1200.toml: sign-off of ECO 2 on the routed slice top at 1.2 GHz
# ----------------------------------------------------------------------------

include  = ["signoff/shamal_eq_1200.limits.toml", "signoff/shamal_eq.common.toml"]
design   = "designs/shamal_eq_eco2_1200.json"
patience = 4

# The patched RTL as synthesized, and the routed release after the change
[files]
synth = "build/g1200/eco2/1_synth/shamal_eq.v"
def   = "build/g1200/eco2/final/shamal_eq.def"
gds   = "build/g1200/eco2/final/shamal_eq.gds"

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

# The tile does not change, and its own sign-off run stands for it.
[[macro]]
name   = "eq_tile"
lef    = "$tile_views/eq_tile.lef"
gds    = "build/g1200/eq_tile/final/eq_tile.gds"
lib    = { slow = "$tile_views/eq_tile_SS.lib", typical = "$tile_views/eq_tile_TT.lib", fast = "$tile_views/eq_tile_FF.lib" }
report = "build/signoff/eq_tile_1200/report.json"

# ============================================================================
# Frozen release
# ============================================================================

# The change starts from the routed top of release 1.5 and keeps its ports,
# pins, outline, the place and master of every cell, its clock tree, and
# every shape on the supply layers M8 and M9. The new cells stand in room
# that fillers left.
[frozen]
start  = "build/g1200/shamal_eq/final/shamal_eq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]

# ============================================================================
# Size of the change
# ============================================================================

# Eight AND4 cells decode the steps beside the settings registers, where the
# core side lacks spares. Every other gate of the change is a spare, and no
# cell moves or changes size. The change reroutes the 79 nets whose pins
# change.
[[goal]]
figure = "cells_added"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 79

# ============================================================================
# Power goal
# ============================================================================

[[goal]]
figure = "power_mw"
max    = 227.6
