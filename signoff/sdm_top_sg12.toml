# -----------------------------------------------------------------------------
# sdm_top_sg12.toml : sign-off configuration of the block, 1.2 GHz grade
# -----------------------------------------------------------------------------
# The port budgets stand in the limits, as the requirements give them.
include = ["signoff/sdm_top_sg12.limits.toml", "signoff/sdm_top_sg12.common.toml"]
design  = "designs/sdm_top_sg12.json"

[vars]
tile_views = "build/sdm_tile_sg12/views"

[files]
synth = "build/sdm_top_sg12/synth/sdm_top.v"
def   = "build/sdm_top_sg12/final/sdm_top.def"
gds   = "build/sdm_top_sg12/final/sdm_top.gds"

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
[[macro]]
name   = "sdm_tile"
lef    = "$tile_views/sdm_tile.lef"
gds    = "build/sdm_tile_sg12/final/sdm_tile.gds"
lib    = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }
report = "build/signoff/sdm_tile_sg12/report.json"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# Power comes from the bench's workload run, whose clk_core runs at
# 833.333 ps (+period_ns=0.833333), the SDC's period; each tile adds its
# own run's power. No source points are listed, as in release 1.1: each
# supply is fed over the top's pins on M7.
[power]
workload = "test=workload,seed=1,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The start is release 1.1's routed top. Its DEF is release 1.0's byte for
# byte, which is why ECO 1's check starts from a database written from it:
# the check refuses a start equal to the final layout. The speed grade's
# layout is new, so the DEF serves here as it is. Cells, wires and the
# clock tree differ; only the ports, pin shapes, pin order and outline that
# a chip floorplan built on release 1.1 depends on must stay the same.
[frozen]
start  = "build/sdm_top_eco1/final/sdm_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
