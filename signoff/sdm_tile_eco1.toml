# -----------------------------------------------------------------------------
# sdm_tile_eco1.toml : sign-off configuration of the tile, ECO 1
# -----------------------------------------------------------------------------
include = ["signoff/sdm_tile_eco1.limits.toml", "signoff/sdm_tile.common.toml"]
design  = "designs/sdm_tile_eco1.json"

[files]
synth = "build/sdm_tile_eco1/synth/sdm_tile.v"
def   = "build/sdm_tile_eco1/final/sdm_tile.def"
gds   = "build/sdm_tile_eco1/final/sdm_tile.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# The negative LLR bound of the patched tile put back at -32 must fail the
# bench's directed case at the bound.
[[fault]]
patch = "eco/eco1_fault_bound.patch"
fails = "bench:run/test=llr_bound,seed=7"
