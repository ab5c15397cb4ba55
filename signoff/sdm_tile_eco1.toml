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

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The start is release 1.0's routed tile. ECO 1 adds three cells to each of
# the seven LLRs beside its bit 0 register, and wires them; nothing else
# may move or change. Added cells are no change of the kinds kept (the
# check fails an except that matches nothing), so no except is listed.
[frozen]
start  = "build/sdm_tile/final/sdm_tile.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]

# -----------------------------------------------------------------------------
# Targets of ECO 1
# -----------------------------------------------------------------------------
# Planned in the ECO's run record: 21 cells, and 63 nets rerouted (the six
# D nets of each LLR's T7 word and its three new nets).
[[goal]]
figure = "cells_added"
max    = 21

[[goal]]
figure = "nets_rerouted"
max    = 63
