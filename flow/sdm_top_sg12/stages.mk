# -----------------------------------------------------------------------------
# stages.mk : sdm_top_sg12 layout stages and their inputs
# -----------------------------------------------------------------------------

# The level builds the design sdm_top on the sg12 tile, so its files keep
# that name.
sdm_top_sg12_DESIGN  := sdm_top
sdm_top_sg12_STAGES  := floorplan power pins place cts grt drt finish
sdm_top_sg12_INPUTS  := build/sdm_top_sg12/synth/sdm_top.v constraints/sdm_top_sg12.sdc \
                        build/sdm_tile_sg12/views/sdm_tile.lef build/sdm_tile_sg12/views/sdm_tile_ss.lib \
                        build/sdm_tile_sg12/views/sdm_tile_ff.lib
sdm_top_sg12_SOURCES := flow/sdm_top_sg12/settings.tcl flow/sdm_top_sg12/macros.tcl \
                        flow/sdm_top_sg12/geometry.tcl flow/sdm_top_sg12/reports.tcl \
                        flow/sdm_top_sg12/netlist.tcl \
                        flow/common/kit.tcl flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_top_sg12_STRICT_STAGES := floorplan power pins place

# Stage scripts' own sources
sdm_top_sg12_floorplan_SOURCES := flow/common/scan.tcl
sdm_top_sg12_place_SOURCES := flow/common/scan.tcl flow/sdm_top_sg12/scan.tcl \
                              flow/sdm_top_sg12/spares.tcl tools/pnr/end_checks.tcl
sdm_top_sg12_cts_SOURCES   := flow/sdm_top_sg12/clocks.tcl \
                              tools/pnr/top_cts_options.tcl tools/pnr/top_cts_balance.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_grt_SOURCES   := tools/pnr/top_grt.tcl tools/pnr/top_grt_judge.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_drt_SOURCES   := flow/sdm_top_sg12/clocks.tcl flow/sdm_top_sg12/hold_trim.tcl \
                              tools/pnr/top_drt.tcl tools/pnr/top_clock_edits.tcl \
                              tools/pnr/top_hold_trim.tcl tools/pnr/top_drt_repair.tcl \
                              tools/pnr/top_drt_finish.tcl
sdm_top_sg12_finish_SOURCES := flow/sdm_top_sg12/clocks.tcl flow/common/scan.tcl \
                               flow/sdm_top_sg12/scan.tcl flow/sdm_top_sg12/spares.tcl

# GDS merge: the sg12 tile's layout, and no layout for the SRAMs
# The kit's fakeregfile has a LEF and no GDS; the merge leaves it empty.
sdm_top_sg12_MACRO_LEFS := build/sdm_tile_sg12/views/sdm_tile.lef \
                           $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
sdm_top_sg12_MACRO_GDS  := build/sdm_tile_sg12/final/sdm_tile.gds
build/sdm_top_sg12/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed layout, with the spare cells highlighted, by the level's own
# picture script. Each entry is NAME:DEF:MODE.
sdm_top_sg12_IMAGES := final:final/sdm_top:routing

.PHONY: sdm_top_sg12-images
sdm_top_sg12-images: build/sdm_top_sg12/finish.odb
	@mkdir -p doc/images build/sdm_top_sg12/logs
	$(foreach image,$(sdm_top_sg12_IMAGES),QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=build/sdm_top_sg12/$(word 2,$(subst :, ,$(image))).def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_$(word 1,$(subst :, ,$(image))).png \
	  PICTURE_MODE=$(word 3,$(subst :, ,$(image))) \
	  PICTURE_MARK=build/sdm_top_sg12/reports/spares.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12/picture.tcl \
	  > build/sdm_top_sg12/logs/picture_$(word 1,$(subst :, ,$(image))).log 2>&1 \
	  || { tail -10 build/sdm_top_sg12/logs/picture_$(word 1,$(subst :, ,$(image))).log; exit 1; } &&) true
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/sdm_top_sg12/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_spares_ahb0.png PICTURE_MODE=cells \
	  PICTURE_MARK=build/sdm_top_sg12/reports/spares.txt PICTURE_AREA="130 0 148 8" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12/picture.tcl \
	  > build/sdm_top_sg12/logs/picture_spares_ahb0.log 2>&1 \
	  || { tail -10 build/sdm_top_sg12/logs/picture_spares_ahb0.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The top's own plan: the outline and channels on the placed layout, the
# pass-through bus on the routed one, the spare cells on the final DEF, and
# the drop-in abstract. The floorplan check and the scan flush are the
# shared targets of flow/layout.mk.
sdm_top_sg12_HANDOFF_CHECKS := check-floorplan check-channels check-pass-through check-scan \
                               check-spares check-spares-cases check-abstract

.PHONY: sdm_top_sg12-check-channels sdm_top_sg12-check-pass-through \
        sdm_top_sg12-check-spares sdm_top_sg12-check-abstract
sdm_top_sg12-check-channels: build/sdm_top_sg12/place.odb
	CHECK_LEVEL=sdm_top_sg12 CHECK_DB=build/sdm_top_sg12/place.odb $(PNR) scripts/check_channels.tcl \
	  > build/sdm_top_sg12/logs/check_channels.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12/logs/check_channels.log; exit 1; }
	@tail -1 build/sdm_top_sg12/logs/check_channels.log

sdm_top_sg12-check-pass-through: build/sdm_top_sg12/finish.odb
	CHECK_LEVEL=sdm_top_sg12 CHECK_DB=build/sdm_top_sg12/final/sdm_top.odb $(PNR) scripts/check_pass_through.tcl \
	  > build/sdm_top_sg12/logs/check_pass_through.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12/logs/check_pass_through.log; exit 1; }
	@tail -1 build/sdm_top_sg12/logs/check_pass_through.log

# Spare cells of the final DEF against the plan that the place stage wrote.
# SPARES_DEF names another DEF, to see the check fail on a bad one.
SPARES_DEF ?= build/sdm_top_sg12/final/sdm_top.def
sdm_top_sg12-check-spares: build/sdm_top_sg12/finish.odb
	CHECK_LEVEL=sdm_top_sg12 CHECK_DEF=$(SPARES_DEF) \
	  CHECK_PLAN=build/sdm_top_sg12/reports/spares_plan.txt $(PNR) scripts/check_spares.tcl \
	  > build/sdm_top_sg12/logs/check_spares.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12/logs/check_spares.log; exit 1; }
	@tail -1 build/sdm_top_sg12/logs/check_spares.log

# The same check must refuse copies of the final DEF with one spare
# removed, one moved out of its box and one output joined to a net.
.PHONY: sdm_top_sg12-check-spares-cases
sdm_top_sg12-check-spares-cases: build/sdm_top_sg12/finish.odb
	PNR="$(PNR)" tests/run_spares_check.sh

# The drop-in: the top's abstract equals release 1.1's byte for byte.
# Release 1.1 took release 1.0's top layout unchanged, so its abstract is
# the ECO folder's view, equal to release 1.0's.
SG12_RELEASE_TOP_LEF ?= build/sdm_top_eco1/views/sdm_top.lef
SG12_TOP_LEF         ?= build/sdm_top_sg12/views/sdm_top.lef
build/sdm_top_sg12/views/sdm_top.lef: build/sdm_top_sg12/finish.odb
	@mkdir -p build/sdm_top_sg12/logs
	VIEW=lef VIEW_SOURCE=final $(PNR) flow/sdm_top_sg12/views.tcl > build/sdm_top_sg12/logs/views_lef.log 2>&1 \
	  || { tail -20 build/sdm_top_sg12/logs/views_lef.log; exit 1; }

sdm_top_sg12-check-abstract: $(SG12_TOP_LEF)
	@test -s $(SG12_RELEASE_TOP_LEF) || { echo "sg12: no release 1.1 top abstract at $(SG12_RELEASE_TOP_LEF)"; exit 1; }
	@test -s $(SG12_TOP_LEF) || { echo "sg12: no top abstract at $(SG12_TOP_LEF)"; exit 1; }
	@cmp $(SG12_RELEASE_TOP_LEF) $(SG12_TOP_LEF) \
	  || { diff $(SG12_RELEASE_TOP_LEF) $(SG12_TOP_LEF) | head -20; \
	       echo "sg12: the top's abstract differs from release 1.1's"; exit 1; }
	@echo "sg12: the top's abstract equals release 1.1's"
