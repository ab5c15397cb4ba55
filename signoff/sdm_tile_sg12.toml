# -----------------------------------------------------------------------------
# sdm_tile_sg12.toml : sign-off configuration of the tile, 1.2 GHz grade
# -----------------------------------------------------------------------------
include = ["signoff/sdm_tile_sg12.limits.toml", "signoff/sdm_tile_sg12.common.toml"]
design  = "designs/sdm_tile_sg12.json"

[files]
synth = "build/sdm_tile_sg12/synth/sdm_tile.v"
def   = "build/sdm_tile_sg12/final/sdm_tile.def"
gds   = "build/sdm_tile_sg12/final/sdm_tile.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# The function is ECO 1's, so ECO 1's fault applies unchanged: the negative
# LLR bound put back at -32 must fail the bench's directed case at the
# bound.
[[fault]]
patch = "eco/eco1_fault_bound.patch"
fails = "bench:run/test=llr_bound,seed=7,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# Power comes from the bench's workload run, whose clock runs at 833.333 ps
# (+period_ns=0.833333), the SDC's period. No source points are listed, as
# in release 1.1: each supply is fed over the tile's own pins on M6, where
# the top's grid joins them.
[power]
workload = "test=workload,seed=6,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The start is release 1.1's routed tile. The speed grade is a new
# implementation, so cells, wires and the clock tree differ; only the
# ports, pin shapes, pin order and outline that a chip floorplan built on
# release 1.1 depends on must stay the same.
[frozen]
start  = "build/sdm_tile_eco1/final/sdm_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
