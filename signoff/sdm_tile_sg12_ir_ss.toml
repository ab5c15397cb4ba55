# -----------------------------------------------------------------------------
# sdm_tile_sg12_ir_ss.toml : static IR drop of the 1.2 GHz tile at SS
# -----------------------------------------------------------------------------
# Requirement 4 states every target at SS, 0.63 V, 100 C, the static IR
# drop included. Sign-off's power corner defaults to the typical one, where
# the power goals are judged. This configuration is sdm_tile_sg12's with
# the power corner at SS, so that the drop is measured there. It is run
# with --only power,ir into its own folder (make ir-ss); it is no sign-off
# of its own, and the power figure it gives is the SS workload power, not
# the goal's.
include = ["signoff/sdm_tile_sg12.toml"]

[power]
corner = "SS"
