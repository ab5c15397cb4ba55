# -----------------------------------------------------------------------------
# sdm_tile_sg12_r3.toml : sign-off configuration of the tile laid out for crosstalk
# -----------------------------------------------------------------------------
include = ["signoff/sdm_tile_sg12_r3.limits.toml", "signoff/sdm_tile_sg12.common.toml"]
design  = "designs/sdm_tile_sg12_r3.json"

[files]
synth = "build/sdm_tile_sg12_r3/synth/sdm_tile.v"
def   = "build/sdm_tile_sg12_r3/final/sdm_tile.def"
gds   = "build/sdm_tile_sg12_r3/final/sdm_tile.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# The netlist is sdm_tile_sg12's synthesised netlist, copied unchanged, so
# the function is ECO 1's and ECO 1's fault applies as it does there: the
# negative LLR bound put back at -32 must fail the bench's directed case at
# the bound.
[[fault]]
patch = "eco/eco1_fault_bound.patch"
fails = "bench:run/test=llr_bound,seed=7,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# As sdm_tile_sg12: the bench's workload at 833.333 ps, each supply fed
# over the tile's own M6 pins.
[power]
workload = "test=workload,seed=6,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Drop-in
# -----------------------------------------------------------------------------
# The start is release 1.3's routed tile. The new layout keeps its
# placement up to the clock tree and changes routing, some drivers and the
# hold repeaters; only the ports, pin shapes, pin order and outline that a
# chip floorplan built on release 1.3 depends on must stay the same.
[frozen]
start  = "build/sdm_tile_sg12/final/sdm_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
