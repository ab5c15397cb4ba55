# -----------------------------------------------------------------------------
# sdm_top_sg12_r3.toml : sign-off configuration of the block, release 1.5
# -----------------------------------------------------------------------------
# Release 1.5 is the speed grade's top laid out anew for crosstalk, with
# release 1.4's function and synthesis (register interface revision B).
# The limits are sdm_top_sg12_r2's, recovery goals included; the settings
# are the speed grade's, since the crossings and the registers are
# release 1.4's. The tiles are release 1.5's sdm_tile_sg12_r3, whose
# abstract equals sdm_tile_sg12's byte for byte: its views, layout and
# sign-off run.
include = ["signoff/sdm_top_sg12_r3.limits.toml", "signoff/sdm_top_sg12.common.toml"]
design  = "designs/sdm_top_sg12_r3.json"

[vars]
tile_views = "build/sdm_tile_sg12_r3/views"

# The netlist that equivalence compares the layout with is ECO 2's RTL
# synthesised for this level, equal to release 1.4's.
[files]
synth = "build/sdm_top_sg12_r3/synth/sdm_top.v"
def   = "build/sdm_top_sg12_r3/final/sdm_top.def"
gds   = "build/sdm_top_sg12_r3/final/sdm_top.gds"

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
[[macro]]
name   = "sdm_tile"
lef    = "$tile_views/sdm_tile.lef"
gds    = "build/sdm_tile_sg12_r3/final/sdm_tile.gds"
lib    = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }
report = "build/signoff/sdm_tile_sg12_r3/report.json"

# -----------------------------------------------------------------------------
# Fault
# -----------------------------------------------------------------------------
# The OKAY response put back on a write to ID, as in releases 1.0 to 1.2,
# must fail the bench's directed ID-write case, as in release 1.3.
[[fault]]
patch = "eco/eco2_fault_id_okay.patch"
fails = "bench:run/test=id_rev,seed=8,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# As releases 1.2 and 1.3: the bench's workload run with clk_core at
# 833.333 ps; each tile adds its own run's power.
[power]
workload = "test=workload,seed=1,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The start is release 1.4's routed top. Release 1.5 is an all-layer
# implementation: cells, wires and the clock tree differ; the ports, pin
# shapes, pin order and outline that a chip floorplan built on release 1.4
# depends on must stay the same.
[frozen]
start  = "build/sdm_top_sg12_r2/final/sdm_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
