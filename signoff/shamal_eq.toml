# ----------------------------------------------------------------------------
# shamal_eq.toml: sign-off configuration of the slice top
# ----------------------------------------------------------------------------

include  = "signoff/shamal_eq.limits.toml"
design   = "design.json"
patience = 4

# The tile's final views; an early run may point at the placed tile's views.
[vars]
tile_views = "build/eq_tile/final"

[files]
synth = "build/shamal_eq/1_synth/shamal_eq.v"
def   = "build/shamal_eq/final/shamal_eq.def"
gds   = "build/shamal_eq/final/shamal_eq.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shamal_eq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shamal_eq.sdc"]

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "eq_tile"
lef  = "$tile_views/eq_tile.lef"
gds  = "build/eq_tile/final/eq_tile.gds"
lib  = { slow = "$tile_views/eq_tile_SS.lib", typical = "$tile_views/eq_tile_TT.lib", fast = "$tile_views/eq_tile_FF.lib" }

# ============================================================================
# Crossings (plan section 5)
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["strap_follower"]
reason = "static strap pin, changed only while rst_n is low"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_side.set_req", "u_ring_side.access_req"]
gated_by = ["core_rst"]
reason   = "four-phase requests from the ring, cleared by the core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core_side.set_ack", "u_core_side.access_ack", "core_rst"]
gated_by = ["ring_rst"]
reason   = "four-phase acknowledges and the core reset state, cleared by the ring reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_side.held_settings", "u_ring_side.held_seed", "u_ring_side.held_rail", "u_ring_side.held_index", "u_ring_side.held_value"]
reason = "held stable while the request is high and taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_side.returned_value"]
reason = "held stable while the acknowledge is high and taken only after its synchronizer"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"
