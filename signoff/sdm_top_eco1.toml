# -----------------------------------------------------------------------------
# sdm_top_eco1.toml : sign-off configuration of the block, ECO 1
# -----------------------------------------------------------------------------
include = ["signoff/sdm_top_eco1.limits.toml", "signoff/sdm_top.common.toml"]
design  = "designs/sdm_top_eco1.json"

[vars]
tile_views = "build/sdm_tile_eco1/views"

# The top's own RTL is release 1.0's, so its synthesized netlist is the
# resynthesis that equivalence compares with; the tile is a black box there.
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

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The start is release 1.0's routed top. The ECO tile keeps its abstract,
# so the top's netlist, cells, wires and fill stay as released.
[frozen]
start  = "build/sdm_top_eco1/start/sdm_top.odb"
keep   = ["ports", "netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

# -----------------------------------------------------------------------------
# Targets of ECO 1
# -----------------------------------------------------------------------------
# The top's own layout takes no edit.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
