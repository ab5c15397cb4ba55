# -----------------------------------------------------------------------------
# sdm_tile.toml : sign-off configuration of the demapper tile
# -----------------------------------------------------------------------------
include = ["signoff/sdm_tile.limits.toml", "signoff/sdm_tile.common.toml"]
design  = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/synth/sdm_tile.v"
def   = "build/sdm_tile/final/sdm_tile.def"
gds   = "build/sdm_tile/final/sdm_tile.gds"
