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
