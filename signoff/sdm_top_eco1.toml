# -----------------------------------------------------------------------------
# sdm_top_eco1.toml : sign-off configuration of the block, ECO 1
# -----------------------------------------------------------------------------
include = ["signoff/sdm_top_eco1.limits.toml", "signoff/sdm_top.common.toml"]
design  = "designs/sdm_top_eco1.json"

[vars]
tile_views = "build/sdm_tile_eco1/views"

[files]
synth = "build/sdm_top/synth/sdm_top.v"
def   = "build/sdm_top_eco1/final/sdm_top.def"
gds   = "build/sdm_top_eco1/final/sdm_top.gds"

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
[[macro]]
name   = "sdm_tile"
lef    = "$tile_views/sdm_tile.lef"
gds    = "build/sdm_tile_eco1/final/sdm_tile.gds"
lib    = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }
report = "build/signoff/sdm_tile_eco1/report.json"
