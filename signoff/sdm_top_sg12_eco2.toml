# -----------------------------------------------------------------------------
# sdm_top_sg12_eco2.toml : sign-off configuration of the block, ECO 2
# -----------------------------------------------------------------------------
# ECO 2 is register interface revision B, made metal-only on release 1.2's
# top with its spare gates. The limits are sdm_top_sg12's; the settings are
# the speed grade's, since the crossings and the other registers are
# unchanged. The tiles are sdm_tile_sg12's, views and run unchanged.
include = ["signoff/sdm_top_sg12_eco2.limits.toml", "signoff/sdm_top_sg12.common.toml"]
design  = "designs/sdm_top_sg12_eco2.json"

[vars]
tile_views = "build/sdm_tile_sg12/views"

# The netlist that equivalence compares the final layout with is the
# resynthesised ECO 2 RTL, so the proof covers the patch.
[files]
synth = "build/sdm_top_sg12_eco2/synth/sdm_top.v"
def   = "build/sdm_top_sg12_eco2/final/sdm_top.def"
gds   = "build/sdm_top_sg12_eco2/final/sdm_top.gds"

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
# Fault
# -----------------------------------------------------------------------------
# The OKAY response put back on a write to ID, as in releases 1.0 to 1.2,
# must fail the bench's directed ID-write case.
[[fault]]
patch = "eco/eco2_fault_id_okay.patch"
fails = "bench:run/test=id_rev,seed=8,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# As release 1.2: the bench's workload run with clk_core at 833.333 ps.
[power]
workload = "test=workload,seed=1,period_ns=0.833333"

# -----------------------------------------------------------------------------
# Frozen layout (DR-11)
# -----------------------------------------------------------------------------
# The start is release 1.2's routed top. ECO 2 is metal-only: every cell
# keeps its master and place, fill too, and every routing layer keeps its
# wiring but for the ECO's own 33 nets (flow/sdm_top_sg12_eco2/patch.txt):
# 15 new nets, 8 released nets that gain a spare's input and 10 that lose
# a pin (hreadyout's old D net, the D nets of hresp and data_phase_valid
# after their hold buffers, two read-data inputs and five spare tie nets).
[frozen]
start  = "build/sdm_top_sg12/final/sdm_top.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
except = [
  "eco2_*",
  "_04862_", "_04915_", "_06786_", "_08022_", "_08084_", "_08085_",
  "net22522", "net22523",
  "port_net17612", "port_net17616", "port_net17617", "port_net17621", "port_net17641",
  "spare_ahb_0_tie0_net", "spare_ahb_0_tie1_net", "spare_ahb_1_tie0_net", "spare_ahb_1_tie1_net",
  "spare_format_sync_tie1_net",
]
reason = "the ECO's own nets, routed anew on M2 to M4 in a scratch session in which every other net was held"

# -----------------------------------------------------------------------------
# Targets of ECO 2
# -----------------------------------------------------------------------------
# No cell is added, removed, moved or resized; the nets rerouted are the
# plan's 33.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 33
max    = 33
