# -----------------------------------------------------------------------------
# stages.mk : sdm_tile_sg12_r3 layout stages and their inputs
# -----------------------------------------------------------------------------

# The level builds the design sdm_tile, so its files keep that name.
sdm_tile_sg12_r3_DESIGN  := sdm_tile
sdm_tile_sg12_r3_STAGES  := floorplan scan_swap bitslice pdn place cts xtalk grt drt finish
sdm_tile_sg12_r3_INPUTS  := build/sdm_tile_sg12_r3/synth/sdm_tile.v constraints/sdm_tile_sg12.sdc rtl/sdm_pkg.sv
sdm_tile_sg12_r3_SOURCES := flow/sdm_tile_sg12_r3/settings.tcl flow/common/kit.tcl \
                    flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_tile_sg12_r3_STRICT_STAGES := floorplan scan_swap bitslice pdn place

# Procedures that each stage script sources
sdm_tile_sg12_r3_floorplan_SOURCES := flow/common/pins.tcl
sdm_tile_sg12_r3_scan_swap_SOURCES := flow/common/scan.tcl
sdm_tile_sg12_r3_bitslice_SOURCES  := flow/common/bitslice.tcl
sdm_tile_sg12_r3_place_SOURCES     := flow/common/scan.tcl tools/pnr/repair_options.tcl tools/pnr/end_checks.tcl
sdm_tile_sg12_r3_cts_SOURCES       := tools/pnr/cts_options.tcl tools/pnr/repair_options.tcl
sdm_tile_sg12_r3_xtalk_SOURCES     := flow/sdm_tile_sg12_r3/xtalk_nets.tcl
sdm_tile_sg12_r3_grt_SOURCES       := tools/pnr/repair_options.tcl tools/pnr/clock_routing.tcl
sdm_tile_sg12_r3_finish_SOURCES    := flow/common/scan.tcl

# Views: the early ones come from these checkpoints
sdm_tile_sg12_r3_EARLY_LEF := pdn
sdm_tile_sg12_r3_EARLY_LIB := place

# Checks run with the hand-off views
sdm_tile_sg12_r3_HANDOFF_CHECKS := check-floorplan check-bitslice check-scan

# Pictures: checkpoints drawn into doc/images
sdm_tile_sg12_r3_PICTURE_STAGES := floorplan pdn:power place final/sdm_tile:routing

# Picture of the routed tile: registers that end paths within 60 ps of
# setup closure at SS (flow extraction) and every SLVT cell highlighted
.PHONY: sdm_tile_sg12_r3-picture
sdm_tile_sg12_r3_r3-picture: build/sdm_tile_sg12_r3/finish.odb
	@mkdir -p $(PICTURE_DIR) build/sdm_tile_sg12_r3/reports/critical
	TILE_NETLIST=build/sdm_tile_sg12_r3/final/sdm_tile.v TILE_SPEF=build/sdm_tile_sg12_r3/final/sdm_tile.spef \
	  TILE_SDC=constraints/sdm_tile_sg12.sdc CRITICAL_SLACK_PS=60 \
	  CRITICAL_LIST=build/sdm_tile_sg12_r3/reports/critical/registers.txt \
	  sta -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/sg12/critical_registers.tcl \
	  > build/sdm_tile_sg12_r3/logs/critical_registers.log 2>&1 \
	  || { tail -10 build/sdm_tile_sg12_r3/logs/critical_registers.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/sdm_tile_sg12_r3/final/sdm_tile.def \
	  PICTURE_PNG=$(PICTURE_DIR)/sdm_tile_sg12_r3_final.png PICTURE_MODE=placement \
	  PICTURE_MARK=build/sdm_tile_sg12_r3/reports/critical/registers.txt PICTURE_MARK_SLVT=1 \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/common/picture.tcl \
	  > build/sdm_tile_sg12_r3/logs/picture.log 2>&1 || { tail -10 build/sdm_tile_sg12_r3/logs/picture.log; exit 1; }
