# -----------------------------------------------------------------------------
# stages.mk : sdm_top_sg12_r3 layout stages and their inputs
# -----------------------------------------------------------------------------

# The level builds the design sdm_top, so its files keep that name. The
# layout stages read the sg12 tile's abstract and timing views, on which
# the level's clock spans were named; release 1.5's tile (sdm_tile_sg12_r3)
# has the same abstract byte for byte, and sign-off, flat timing and the
# crosstalk analysis read its own views and layout.
sdm_top_sg12_r3_DESIGN  := sdm_top
sdm_top_sg12_r3_STAGES  := floorplan power pins place cts grt drt finish
sdm_top_sg12_r3_INPUTS  := build/sdm_top_sg12_r3/synth/sdm_top.v constraints/sdm_top_sg12.sdc \
                        build/sdm_tile_sg12/views/sdm_tile.lef build/sdm_tile_sg12/views/sdm_tile_ss.lib \
                        build/sdm_tile_sg12/views/sdm_tile_ff.lib
sdm_top_sg12_r3_SOURCES := flow/sdm_top_sg12_r3/settings.tcl flow/sdm_top_sg12_r3/macros.tcl \
                        flow/sdm_top_sg12_r3/geometry.tcl flow/sdm_top_sg12_r3/reports.tcl \
                        flow/sdm_top_sg12_r3/netlist.tcl \
                        flow/common/kit.tcl flow/common/stage.tcl flow/common/reports.tcl

# Stages run strict, as CI runs them: through global placement
sdm_top_sg12_r3_STRICT_STAGES := floorplan power pins place

# Stage scripts' own sources
sdm_top_sg12_r3_floorplan_SOURCES := flow/common/scan.tcl
sdm_top_sg12_r3_place_SOURCES := flow/common/scan.tcl flow/sdm_top_sg12_r3/scan.tcl \
                              flow/sdm_top_sg12_r3/spares.tcl tools/pnr/end_checks.tcl
sdm_top_sg12_r3_cts_SOURCES   := flow/sdm_top_sg12_r3/clocks.tcl flow/common/scan.tcl flow/sdm_top_sg12_r3/scan.tcl flow/sdm_top_sg12_r3/spares.tcl \
                              tools/pnr/top_cts_options.tcl tools/pnr/top_cts_balance.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_r3_grt_SOURCES   := tools/pnr/top_grt.tcl tools/pnr/top_grt_judge.tcl \
                              tools/pnr/top_hold_options.tcl
sdm_top_sg12_r3_drt_SOURCES   := flow/sdm_top_sg12_r3/clocks.tcl flow/sdm_top_sg12_r3/hold_trim.tcl \
                              flow/sdm_top_sg12_r3/xtalk_delay.tcl flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv \
                              tools/pnr/top_drt.tcl tools/pnr/top_clock_edits.tcl \
                              tools/pnr/top_hold_trim.tcl tools/pnr/top_drt_repair.tcl \
                              tools/pnr/top_drt_finish.tcl tools/pnr/top_xtalk_delay.tcl
sdm_top_sg12_r3_finish_SOURCES := flow/sdm_top_sg12_r3/clocks.tcl flow/common/scan.tcl \
                               flow/sdm_top_sg12_r3/scan.tcl flow/sdm_top_sg12_r3/spares.tcl

# GDS merge: release 1.5's tile layout, and no layout for the SRAMs
# The kit's fakeregfile has a LEF and no GDS; the merge leaves it empty.
sdm_top_sg12_r3_MACRO_LEFS := build/sdm_tile_sg12_r3/views/sdm_tile.lef \
                           $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
sdm_top_sg12_r3_MACRO_GDS  := build/sdm_tile_sg12_r3/final/sdm_tile.gds
build/sdm_top_sg12_r3/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed layout, with the spare cells highlighted, by the level's own
# picture script. Each entry is NAME:DEF:MODE.
sdm_top_sg12_r3_IMAGES := final:final/sdm_top:routing

.PHONY: sdm_top_sg12_r3-images
sdm_top_sg12_r3-images: build/sdm_top_sg12_r3/finish.odb
	@mkdir -p doc/images build/sdm_top_sg12_r3/logs
	$(foreach image,$(sdm_top_sg12_r3_IMAGES),QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=build/sdm_top_sg12_r3/$(word 2,$(subst :, ,$(image))).def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_r3_$(word 1,$(subst :, ,$(image))).png \
	  PICTURE_MODE=$(word 3,$(subst :, ,$(image))) \
	  PICTURE_MARK=build/sdm_top_sg12_r3/reports/spares.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r3/picture.tcl \
	  > build/sdm_top_sg12_r3/logs/picture_$(word 1,$(subst :, ,$(image))).log 2>&1 \
	  || { tail -10 build/sdm_top_sg12_r3/logs/picture_$(word 1,$(subst :, ,$(image))).log; exit 1; } &&) true
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/sdm_top_sg12_r3/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/doc/images/sdm_top_sg12_r3_spares_ahb0.png PICTURE_MODE=cells \
	  PICTURE_MARK=build/sdm_top_sg12_r3/reports/spares.txt PICTURE_AREA="130 0 148 8" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r3/picture.tcl \
	  > build/sdm_top_sg12_r3/logs/picture_spares_ahb0.log 2>&1 \
	  || { tail -10 build/sdm_top_sg12_r3/logs/picture_spares_ahb0.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The top's own plan: the outline and channels on the placed layout, the
# pass-through bus on the routed one, the spare cells on the final DEF, and
# the drop-in abstract. The floorplan check and the scan flush are the
# shared targets of flow/layout.mk.
sdm_top_sg12_r3_HANDOFF_CHECKS := check-floorplan check-channels check-pass-through check-scan \
                               check-spares check-spares-cases check-abstract

.PHONY: sdm_top_sg12_r3-check-channels sdm_top_sg12_r3-check-pass-through \
        sdm_top_sg12_r3-check-spares sdm_top_sg12_r3-check-abstract
sdm_top_sg12_r3-check-channels: build/sdm_top_sg12_r3/place.odb
	CHECK_LEVEL=sdm_top_sg12_r3 CHECK_DB=build/sdm_top_sg12_r3/place.odb $(PNR) scripts/check_channels.tcl \
	  > build/sdm_top_sg12_r3/logs/check_channels.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r3/logs/check_channels.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r3/logs/check_channels.log

sdm_top_sg12_r3-check-pass-through: build/sdm_top_sg12_r3/finish.odb
	CHECK_LEVEL=sdm_top_sg12_r3 CHECK_DB=build/sdm_top_sg12_r3/final/sdm_top.odb $(PNR) scripts/check_pass_through.tcl \
	  > build/sdm_top_sg12_r3/logs/check_pass_through.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r3/logs/check_pass_through.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r3/logs/check_pass_through.log

# Spare cells of the final DEF against the plan that the place stage wrote.
# SPARES_DEF names another DEF, to see the check fail on a bad one.
R3_SPARES_DEF ?= build/sdm_top_sg12_r3/final/sdm_top.def
sdm_top_sg12_r3-check-spares: build/sdm_top_sg12_r3/finish.odb
	CHECK_LEVEL=sdm_top_sg12_r3 CHECK_DEF=$(R3_SPARES_DEF) \
	  CHECK_PLAN=build/sdm_top_sg12_r3/reports/spares_plan.txt $(PNR) scripts/check_spares.tcl \
	  > build/sdm_top_sg12_r3/logs/check_spares.log 2>&1 \
	  || { tail -30 build/sdm_top_sg12_r3/logs/check_spares.log; exit 1; }
	@tail -1 build/sdm_top_sg12_r3/logs/check_spares.log

# The same check must refuse copies of the final DEF with one spare
# removed, one moved out of its box and one output joined to a net.
.PHONY: sdm_top_sg12_r3-check-spares-cases
sdm_top_sg12_r3-check-spares-cases: build/sdm_top_sg12_r3/finish.odb
	SPARES_LEVEL=sdm_top_sg12_r3 PNR="$(PNR)" tests/run_spares_check.sh

# The drop-in: the top's abstract equals release 1.2's byte for byte.
R3_RELEASE_TOP_LEF ?= build/sdm_top_sg12/views/sdm_top.lef
R3_TOP_LEF         ?= build/sdm_top_sg12_r3/views/sdm_top.lef
build/sdm_top_sg12_r3/views/sdm_top.lef: build/sdm_top_sg12_r3/finish.odb
	@mkdir -p build/sdm_top_sg12_r3/logs
	VIEW=lef VIEW_SOURCE=final $(PNR) flow/sdm_top_sg12_r3/views.tcl > build/sdm_top_sg12_r3/logs/views_lef.log 2>&1 \
	  || { tail -20 build/sdm_top_sg12_r3/logs/views_lef.log; exit 1; }

sdm_top_sg12_r3-check-abstract: $(R3_TOP_LEF) $(R3_RELEASE_TOP_LEF)
	@test -s $(R3_RELEASE_TOP_LEF) || { echo "r3: no release 1.2 top abstract at $(R3_RELEASE_TOP_LEF)"; exit 1; }
	@test -s $(R3_TOP_LEF) || { echo "r3: no top abstract at $(R3_TOP_LEF)"; exit 1; }
	@cmp $(R3_RELEASE_TOP_LEF) $(R3_TOP_LEF) \
	  || { diff $(R3_RELEASE_TOP_LEF) $(R3_TOP_LEF) | head -20; \
	       echo "r3: the top's abstract differs from release 1.2's"; exit 1; }
	@echo "r3: the top's abstract equals release 1.2's"
