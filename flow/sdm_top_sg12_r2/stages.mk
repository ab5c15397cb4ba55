# -----------------------------------------------------------------------------
# stages.mk : sdm_top_sg12_r2 layout stages and their inputs
# -----------------------------------------------------------------------------

# The level builds the design sdm_top on the sg12 tile, so its files keep
# that name.
sdm_top_sg12_r2_DESIGN  := sdm_top
sdm_top_sg12_r2_STAGES  := floorplan power pins place cts grt drt finish
sdm_top_sg12_r2_INPUTS  := build/sdm_top_sg12_r2/synth/sdm_top.v constraints/sdm_top_sg12.sdc \
                        build/sdm_tile_sg12/views/sdm_tile.lef build/sdm_tile_sg12/views/sdm_tile_ss.lib \
                        build/sdm_tile_sg12/views/sdm_tile_ff.lib
sdm_top_sg12_r2_SOURCES := flow/sdm_top_sg12_r2/settings.tcl flow/sdm_top_sg12_r2/macros.tcl \
                        flow/sdm_top_sg12_r2/geometry.tcl flow/sdm_top_sg12_r2/reports.tcl \
                        flow/sdm_top_sg12_r2/netlist.tcl \
                        flow/common/kit.tcl flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_top_sg12_r2_STRICT_STAGES := floorplan power pins place

# Stage scripts' own sources
sdm_top_sg12_r2_floorplan_SOURCES := flow/common/scan.tcl
sdm_top_sg12_r2_place_SOURCES := flow/common/scan.tcl flow/sdm_top_sg12_r2/scan.tcl \
                              flow/sdm_top_sg12_r2/spares.tcl tools/pnr/end_checks.tcl
sdm_top_sg12_r2_cts_SOURCES   := flow/sdm_top_sg12_r2/clocks.tcl flow/common/scan.tcl flow/sdm_top_sg12_r2/scan.tcl flow/sdm_top_sg12_r2/spares.tcl \
                              tools/pnr/top_cts_options.tcl tools/pnr/top_cts_balance.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_r2_grt_SOURCES   := tools/pnr/top_grt.tcl tools/pnr/top_grt_judge.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_r2_drt_SOURCES   := flow/sdm_top_sg12_r2/clocks.tcl flow/sdm_top_sg12_r2/hold_trim.tcl \
                              tools/pnr/top_drt.tcl tools/pnr/top_clock_edits.tcl \
                              tools/pnr/top_hold_trim.tcl tools/pnr/top_drt_repair.tcl \
                              tools/pnr/top_drt_finish.tcl
sdm_top_sg12_r2_finish_SOURCES := flow/sdm_top_sg12_r2/clocks.tcl flow/common/scan.tcl \
                               flow/sdm_top_sg12_r2/scan.tcl flow/sdm_top_sg12_r2/spares.tcl

# GDS merge: the sg12 tile's layout, and no layout for the SRAMs
# The kit's fakeregfile has a LEF and no GDS; the merge leaves it empty.
sdm_top_sg12_r2_MACRO_LEFS := build/sdm_tile_sg12/views/sdm_tile.lef \
                           $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
sdm_top_sg12_r2_MACRO_GDS  := build/sdm_tile_sg12/final/sdm_tile.gds
build/sdm_top_sg12_r2/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed layout, with the spare cells highlighted, by the level's own
# picture script. Each entry is NAME:DEF:MODE.
sdm_top_sg12_r2_IMAGES := final:final/sdm_top:routing

.PHONY: sdm_top_sg12_r2-images
sdm_top_sg12_r2-images: build/sdm_top_sg12_r2/finish.odb
	@mkdir -p doc/images build/sdm_top_sg12_r2/logs
	$(foreach image,$(sdm_top_sg12_r2_IMAGES),QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=build/sdm_top_sg12_r2/$(word 2,$(subst :, ,$(image))).def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_r2_$(word 1,$(subst :, ,$(image))).png \
	  PICTURE_MODE=$(word 3,$(subst :, ,$(image))) \
	  PICTURE_MARK=build/sdm_top_sg12_r2/reports/spares.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r2/picture.tcl \
	  > build/sdm_top_sg12_r2/logs/picture_$(word 1,$(subst :, ,$(image))).log 2>&1 \
	  || { tail -10 build/sdm_top_sg12_r2/logs/picture_$(word 1,$(subst :, ,$(image))).log; exit 1; } &&) true
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/sdm_top_sg12_r2/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_r2_spares_ahb0.png PICTURE_MODE=cells \
	  PICTURE_MARK=build/sdm_top_sg12_r2/reports/spares.txt PICTURE_AREA="130 0 148 8" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r2/picture.tcl \
	  > build/sdm_top_sg12_r2/logs/picture_spares_ahb0.log 2>&1 \
	  || { tail -10 build/sdm_top_sg12_r2/logs/picture_spares_ahb0.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The top's own plan: the outline and channels on the placed layout, the
# pass-through bus on the routed one, the spare cells on the final DEF, and
# the drop-in abstract. The floorplan check and the scan flush are the
# shared targets of flow/layout.mk.
sdm_top_sg12_r2_HANDOFF_CHECKS := check-floorplan check-channels check-pass-through check-scan \
                               check-spares check-spares-cases check-abstract

.PHONY: sdm_top_sg12_r2-check-channels sdm_top_sg12_r2-check-pass-through \
        sdm_top_sg12_r2-check-spares sdm_top_sg12_r2-check-abstract
sdm_top_sg12_r2-check-channels: build/sdm_top_sg12_r2/place.odb
	CHECK_LEVEL=sdm_top_sg12_r2 CHECK_DB=build/sdm_top_sg12_r2/place.odb $(PNR) scripts/check_channels.tcl \
	  > build/sdm_top_sg12_r2/logs/check_channels.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r2/logs/check_channels.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r2/logs/check_channels.log

sdm_top_sg12_r2-check-pass-through: build/sdm_top_sg12_r2/finish.odb
	CHECK_LEVEL=sdm_top_sg12_r2 CHECK_DB=build/sdm_top_sg12_r2/final/sdm_top.odb $(PNR) scripts/check_pass_through.tcl \
	  > build/sdm_top_sg12_r2/logs/check_pass_through.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r2/logs/check_pass_through.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r2/logs/check_pass_through.log

# Spare cells of the final DEF against the plan that the place stage wrote.
# SPARES_DEF names another DEF, to see the check fail on a bad one.
R2_SPARES_DEF ?= build/sdm_top_sg12_r2/final/sdm_top.def
sdm_top_sg12_r2-check-spares: build/sdm_top_sg12_r2/finish.odb
	CHECK_LEVEL=sdm_top_sg12_r2 CHECK_DEF=$(R2_SPARES_DEF) \
	  CHECK_PLAN=build/sdm_top_sg12_r2/reports/spares_plan.txt $(PNR) scripts/check_spares.tcl \
	  > build/sdm_top_sg12_r2/logs/check_spares.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r2/logs/check_spares.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r2/logs/check_spares.log

# The same check must refuse copies of the final DEF with one spare
# removed, one moved out of its box and one output joined to a net.
.PHONY: sdm_top_sg12_r2-check-spares-cases
sdm_top_sg12_r2-check-spares-cases: build/sdm_top_sg12_r2/finish.odb
	SPARES_LEVEL=sdm_top_sg12_r2 PNR="$(PNR)" tests/run_spares_check.sh

# The drop-in: the top's abstract equals release 1.2's byte for byte.
R2_RELEASE_TOP_LEF ?= build/sdm_top_sg12/views/sdm_top.lef
R2_TOP_LEF         ?= build/sdm_top_sg12_r2/views/sdm_top.lef
build/sdm_top_sg12_r2/views/sdm_top.lef: build/sdm_top_sg12_r2/finish.odb
	@mkdir -p build/sdm_top_sg12_r2/logs
	VIEW=lef VIEW_SOURCE=final $(PNR) flow/sdm_top_sg12_r2/views.tcl > build/sdm_top_sg12_r2/logs/views_lef.log 2>&1 \
	  || { tail -20 build/sdm_top_sg12_r2/logs/views_lef.log; exit 1; }

sdm_top_sg12_r2-check-abstract: $(R2_TOP_LEF) $(R2_RELEASE_TOP_LEF)
	@test -s $(R2_RELEASE_TOP_LEF) || { echo "r2: no release 1.2 top abstract at $(R2_RELEASE_TOP_LEF)"; exit 1; }
	@test -s $(R2_TOP_LEF) || { echo "r2: no top abstract at $(R2_TOP_LEF)"; exit 1; }
	@cmp $(R2_RELEASE_TOP_LEF) $(R2_TOP_LEF) \
	  || { diff $(R2_RELEASE_TOP_LEF) $(R2_TOP_LEF) | head -20; \
	       echo "r2: the top's abstract differs from release 1.2's"; exit 1; }
	@echo "r2: the top's abstract equals release 1.2's"
