# ----------------------------------------------------------------------------
# eq_tile_metal.toml: sign-off of the metal-only trial on the tile
# ----------------------------------------------------------------------------

include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile.common.toml"]
design  = "designs/eq_tile.json"

# The tile's function is unchanged, so the netlist to prove against is the
# tile's own synthesis.
[files]
synth = "build/eq_tile/1_synth/eq_tile.v"
def   = "build/eq_tile_metal/final/eq_tile.def"
gds   = "build/eq_tile_metal/final/eq_tile.gds"

# ============================================================================
# Frozen tile
# ============================================================================

# The change starts from the routed tile and may touch only wires and vias:
# every cell stays where it is, fill included, with the tile's ports, pins,
# outline, clock tree and logic.
[frozen]
start = "build/eq_tile/final/eq_tile.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]

# ============================================================================
# Size of the change
# ============================================================================

# No cell comes, moves or changes size. The change list touches four nets:
# the net that takes the spare pair, the cluster's tie net that frees the
# pair's inputs, and the two new nets inside and after the pair.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4
