# -----------------------------------------------------------------------------
# stages.mk : sdm_top layout stages and their inputs
# -----------------------------------------------------------------------------

sdm_top_STAGES  := floorplan power pins place cts grt drt finish
sdm_top_INPUTS  := build/sdm_top/synth/sdm_top.v constraints/sdm_top.sdc \
                   build/sdm_tile/views/sdm_tile.lef build/sdm_tile/views/sdm_tile_ss.lib \
                   build/sdm_tile/views/sdm_tile_ff.lib
sdm_top_SOURCES := flow/sdm_top/settings.tcl flow/sdm_top/macros.tcl \
                   flow/sdm_top/geometry.tcl flow/sdm_top/reports.tcl flow/sdm_top/netlist.tcl \
                   flow/common/kit.tcl flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_top_STRICT_STAGES := floorplan power pins place

# Stage scripts' own sources
sdm_top_floorplan_SOURCES := flow/common/scan.tcl
sdm_top_place_SOURCES := flow/common/scan.tcl flow/sdm_top/scan.tcl flow/sdm_top/netlist.tcl \
                         tools/pnr/end_checks.tcl
sdm_top_cts_SOURCES   := flow/sdm_top/netlist.tcl flow/sdm_top/clocks.tcl \
                         tools/pnr/top_cts_options.tcl tools/pnr/top_cts_balance.tcl \
                         tools/pnr/top_hold_options.tcl
sdm_top_grt_SOURCES   := flow/sdm_top/netlist.tcl tools/pnr/top_grt.tcl tools/pnr/top_grt_judge.tcl \
                         tools/pnr/top_hold_options.tcl
sdm_top_drt_SOURCES   := flow/sdm_top/netlist.tcl flow/sdm_top/clocks.tcl tools/pnr/top_drt.tcl \
                         tools/pnr/top_clock_edits.tcl tools/pnr/top_drt_repair.tcl \
                         tools/pnr/top_drt_finish.tcl
sdm_top_finish_SOURCES := flow/sdm_top/clocks.tcl flow/common/scan.tcl flow/sdm_top/scan.tcl

# GDS merge: the tile's layout, and no layout for the SRAMs
# The kit's fakeregfile has a LEF and no GDS; the merge leaves it empty.
sdm_top_MACRO_LEFS := build/sdm_tile/views/sdm_tile.lef \
                      $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
sdm_top_MACRO_GDS  := build/sdm_tile/final/sdm_tile.gds
build/sdm_top/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64

# Pictures of the floorplan, the placement and the routed layout, by the
# top's own picture script
# Each entry is NAME:DEF:MODE; the floorplan is drawn from the pins stage,
# which holds the grid and the pins.
sdm_top_IMAGES := floorplan:pins:power place:place:cells final:final/sdm_top:routing

.PHONY: sdm_top-images
sdm_top-images: build/sdm_top/finish.odb
	@mkdir -p doc/images build/sdm_top/logs
	$(foreach image,$(sdm_top_IMAGES),QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=build/sdm_top/$(word 2,$(subst :, ,$(image))).def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_$(word 1,$(subst :, ,$(image))).png \
	  PICTURE_MODE=$(word 3,$(subst :, ,$(image))) \
	  openroad -no_splash -exit flow/sdm_top/picture.tcl \
	  > build/sdm_top/logs/picture_$(word 1,$(subst :, ,$(image))).log 2>&1 &&) true

# Checks of the top's own plan: the outline and channels on the placed
# layout, the pass-through bus on the routed one. The floorplan check and
# the scan flush are the shared targets of flow/layout.mk.
sdm_top_HANDOFF_CHECKS := check-floorplan check-channels check-pass-through check-scan

.PHONY: sdm_top-check-channels sdm_top-check-pass-through
sdm_top-check-channels: build/sdm_top/place.odb
	CHECK_DB=build/sdm_top/place.odb $(PNR) scripts/check_channels.tcl \
	  > build/sdm_top/logs/check_channels.log 2>&1 \
	  || { tail -30 build/sdm_top/logs/check_channels.log; exit 1; }
	@tail -1 build/sdm_top/logs/check_channels.log

sdm_top-check-pass-through: build/sdm_top/finish.odb
	CHECK_DB=build/sdm_top/final/sdm_top.odb $(PNR) scripts/check_pass_through.tcl \
	  > build/sdm_top/logs/check_pass_through.log 2>&1 \
	  || { tail -30 build/sdm_top/logs/check_pass_through.log; exit 1; }
	@tail -1 build/sdm_top/logs/check_pass_through.log
