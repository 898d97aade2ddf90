# ----------------------------------------------------------------------------
# eq_tile.toml: sign-off configuration of the equalizer tile
# ----------------------------------------------------------------------------

include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile.common.toml"]
design  = "designs/eq_tile.json"

[files]
synth = "build/eq_tile/1_synth/eq_tile.v"
def   = "build/eq_tile/final/eq_tile.def"
gds   = "build/eq_tile/final/eq_tile.gds"
