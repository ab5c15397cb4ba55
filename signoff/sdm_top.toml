# -----------------------------------------------------------------------------
# sdm_top.toml : sign-off configuration of the Rigaudon-SDM block
# -----------------------------------------------------------------------------
include = ["signoff/sdm_top.limits.toml", "signoff/sdm_top.common.toml"]
design  = "design.json"

[vars]
tile_views = "build/sdm_tile/views"

[files]
synth = "build/sdm_top/synth/sdm_top.v"
def   = "build/sdm_top/final/sdm_top.def"
gds   = "build/sdm_top/final/sdm_top.gds"

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
[[macro]]
name = "sdm_tile"
lef  = "$tile_views/sdm_tile.lef"
gds  = "build/sdm_tile/final/sdm_tile.gds"
lib  = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }
