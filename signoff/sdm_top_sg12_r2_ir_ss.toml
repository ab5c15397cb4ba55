# -----------------------------------------------------------------------------
# sdm_top_sg12_r2_ir_ss.toml : static IR drop of release 1.4's top at SS
# -----------------------------------------------------------------------------
# Requirement 4 states every target at SS, 0.63 V, 100 C, the static IR
# drop among them. Sign-off's power corner defaults to the typical one,
# where the power goals are judged. This configuration is sdm_top_sg12_r2's
# with the power corner at SS. It is run with --only power,ir into its own
# folder (make ir-ss); it is no sign-off of its own, and the power figure
# it gives is the SS workload power, not the goal's. The fault and drop-in
# entries of sdm_top_sg12_r2 belong to checks that this run leaves out.
#
# Sign-off adds a hardened block's power from the block's own whole
# sign-off; from a partial run it counted the tile at its Liberty view
# alone. The tile's SS power comes from its --only power,ir run
# (sdm_tile_sg12_ir_ss), so
# scripts/ir/tile_power.py writes it into build/ir_ss/sdm_tile_power_ss.toml
# as [power] macro_mw.sdm_tile, which this file takes in. The script
# refuses a run whose power check did not pass or was taken at another
# corner.
include = ["signoff/sdm_top_sg12_r2.limits.toml", "signoff/sdm_top_sg12.common.toml",
           "build/ir_ss/sdm_tile_power_ss.toml"]
design  = "designs/sdm_top_sg12_r2.json"

[vars]
tile_views = "build/sdm_tile_sg12/views"

[files]
synth = "build/sdm_top_sg12_r2/synth/sdm_top.v"
def   = "build/sdm_top_sg12_r2/final/sdm_top.def"
gds   = "build/sdm_top_sg12_r2/final/sdm_top.gds"

# The tile's views and GDS are sdm_tile_sg12's; its report is its SS run's,
# so that no other run of the tile can stand in for it.
[[macro]]
name   = "sdm_tile"
lef    = "$tile_views/sdm_tile.lef"
gds    = "build/sdm_tile_sg12/final/sdm_tile.gds"
lib    = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }
report = "build/signoff/sdm_tile_sg12_ir_ss/report.json"

# The workload of sdm_top_sg12_r2 (clk_core at 833.333 ps), at SS.
[power]
workload = "test=workload,seed=1,period_ns=0.833333"
corner   = "SS"
