# -----------------------------------------------------------------------------
# stages.mk : sdm_tile layout stages and their inputs
# -----------------------------------------------------------------------------

sdm_tile_STAGES  := floorplan scan_swap bitslice pdn place cts grt drt finish
sdm_tile_INPUTS  := build/sdm_tile/synth/sdm_tile.v constraints/sdm_tile.sdc rtl/sdm_pkg.sv
sdm_tile_SOURCES := flow/sdm_tile/settings.tcl flow/common/kit.tcl \
                    flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_tile_STRICT_STAGES := floorplan scan_swap bitslice pdn place

# Procedures that each stage script sources
sdm_tile_floorplan_SOURCES := flow/common/pins.tcl
sdm_tile_scan_swap_SOURCES := flow/common/scan.tcl
sdm_tile_bitslice_SOURCES  := flow/common/bitslice.tcl
sdm_tile_place_SOURCES     := flow/common/scan.tcl tools/pnr/repair_options.tcl tools/pnr/end_checks.tcl
sdm_tile_cts_SOURCES       := tools/pnr/cts_options.tcl tools/pnr/repair_options.tcl
sdm_tile_grt_SOURCES       := tools/pnr/repair_options.tcl tools/pnr/clock_routing.tcl
sdm_tile_finish_SOURCES    := flow/common/scan.tcl

# Views: the early ones come from these checkpoints
sdm_tile_EARLY_LEF := pdn
sdm_tile_EARLY_LIB := place

# Checks run with the hand-off views
sdm_tile_HANDOFF_CHECKS := check-floorplan check-bitslice check-scan

# Pictures: checkpoints drawn into doc/images
sdm_tile_PICTURE_STAGES := floorplan pdn:power place final/sdm_tile:routing
