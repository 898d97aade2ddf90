# ----------------------------------------------------------------------------
# shamal_eq_eco1.toml: sign-off of ECO 1 on the routed slice top
# ----------------------------------------------------------------------------

include  = ["signoff/shamal_eq.limits.toml", "signoff/shamal_eq.common.toml"]
design   = "designs/shamal_eq_eco1.json"
patience = 4

# The patched RTL as synthesized, and the routed release after the change
[files]
synth = "build/eco1/1_synth/shamal_eq.v"
def   = "build/eco1/final/shamal_eq.def"
gds   = "build/eco1/final/shamal_eq.gds"

# ============================================================================
# Frozen release
# ============================================================================

# The change starts from the routed top of release 1.1 and keeps its ports,
# pins, outline, placement and clock tree, and every shape on the supply
# layers M8 and M9.
[frozen]
start  = "build/shamal_eq/final/shamal_eq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["_15631_", "_15756_", "_15921_"]
reason = "the patch replaces these three gates of the rails' write enables by gates that also take the rail's freeze"

# ============================================================================
# Size of the change
# ============================================================================

# Bounds from the trial of the change on the routed release (difference
# report of the ECO's second stage): seven cells come and 23 nets change
# pins.
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "nets_rerouted"
max    = 23
