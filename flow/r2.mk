# -----------------------------------------------------------------------------
# r2.mk : release 1.4, the speed grade's top implemented anew (sdm_top_sg12_r2)
# -----------------------------------------------------------------------------
# The new top carries release 1.3's function (ECO 2's patched copy in
# build/eco2/src), synthesised anew, on sdm_tile_sg12's views. Its stages
# live in flow/sdm_top_sg12_r2 and its files in build/sdm_top_sg12_r2; the
# layout stages come from flow/layout.mk. Release 1.2's and ECO 2's scripts
# and results are read here, never written: release 1.2's abstract for the
# drop-in and release 1.3's final DEF for the frozen check.

R2_TOP        := build/sdm_top_sg12_r2
R2_TOP_DESIGN := designs/sdm_top_sg12_r2.json
R2_TOP_FILES   = $(if $(wildcard $(R2_TOP_DESIGN)),$(shell jq -r '.files[]' $(R2_TOP_DESIGN)))

.PHONY: synth-top-r2

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Same script, settings and effort as release 1.2's top, from ECO 2's
# sources, so that the netlist differs from release 1.2's by ECO 2 alone.
$(R2_TOP)/synth/inputs.stamp: synth-check-inputs eco2-src $(SG12_TILE_VIEW_LIB)
	@test -n "$(R2_TOP_FILES)" || { echo "r2: no file list in $(R2_TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(R2_TOP_FILES) | $(SG12_TILE_VIEW_LIB)" \
	  $(R2_TOP_FILES) $(SG12_TILE_VIEW_LIB) constraints/sdm_top_sg12.sdc $(SYNTH_SCRIPT)

$(R2_TOP)/synth/sdm_top.v: $(R2_TOP)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(R2_TOP)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(R2_TOP)/synth \
	  SYNTH_FILES='$(R2_TOP_FILES)' SYNTH_SDC=constraints/sdm_top_sg12.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(SG12_TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(R2_TOP)/synth/sdm_top.log 2>&1 \
	  || { tail -n 30 $(R2_TOP)/synth/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(R2_TOP)/synth/sdm_top.summary.txt

synth-top-r2: $(R2_TOP)/synth/sdm_top.v

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# The floorplan, channels, pass-through, scan flush (spare flops on the
# chains), spare check with its failing cases, and the drop-in abstract
# (stages.mk), with the cell and SLVT check against the top's cell target
# of 15,000 (the plan's estimate was 14,000).
.PHONY: check-cells-top-r2 r2-checks
check-cells-top-r2: $(R2_TOP)/finish.odb
	$(PYTHON) scripts/check_cells.py $(R2_TOP)/final/sdm_top.def 15000 28

r2-checks: $(addprefix sdm_top_sg12_r2-,$(sdm_top_sg12_r2_HANDOFF_CHECKS)) check-cells-top-r2

# -----------------------------------------------------------------------------
# Flat timing, clock report and hand-off of the pair
# -----------------------------------------------------------------------------
# The sg12 tiles with the new top, on the speed grade's constraints. The
# hand-off folder names the mask set in its manifest.
R2_FLAT_VARS    := FLAT_DIR=build/flat_sg12_r2 FLAT_TILE_BUILD=$(SG12_TILE) FLAT_TOP_BUILD=$(R2_TOP) \
                   FLAT_SIGNOFF_TILE=sdm_tile_sg12 FLAT_SIGNOFF_TOP=sdm_top_sg12_r2 \
                   FLAT_TILE_SDC=$(SG12_TILE_SDC) FLAT_TOP_SDC=$(SG12_TOP_SDC)
R2_HANDOFF_VARS := HANDOFF_DIR=build/handoff_sg12_r2 HANDOFF_WORK=$(R2_TOP)/handoff_work \
                   HANDOFF_TILE_BUILD=$(SG12_TILE) HANDOFF_TOP_BUILD=$(R2_TOP) \
                   HANDOFF_TILE_FLOW=flow/sdm_tile_sg12 \
                   HANDOFF_TILE_SDC=$(SG12_TILE_SDC) HANDOFF_TOP_SDC=$(SG12_TOP_SDC) \
                   HANDOFF_EXTRA_COPIES=sdm_top_spares.txt:$(R2_TOP)/reports/spares.txt \
                   TILE_SDC=$(SG12_TILE_SDC) TOP_SDC=$(SG12_TOP_SDC) \
                   MANIFEST_MASK_SET="sdm_top_sg12_r2 (release 1.4), all layers"

.PHONY: r2-flat-timing r2-clock-report r2-handoff
r2-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(R2_FLAT_VARS)

r2-clock-report:
	@$(MAKE) --no-print-directory clock-report $(R2_FLAT_VARS)

r2-handoff: sdm_tile_sg12-handoff sdm_top_sg12_r2-handoff r2-checks
	@$(MAKE) --no-print-directory handoff-folder $(R2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad-views $(R2_HANDOFF_VARS)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The routed new top with its spare groups, and a close view of the north
# band's input registers (stage A) with their port wires.
.PHONY: sdm_top_sg12_r2-picture
sdm_top_sg12_r2-picture: $(R2_TOP)/finish.odb
	@mkdir -p $(PICTURE_DIR) $(R2_TOP)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R2_TOP)/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE_DIR)/sdm_top_sg12_r2_final.png PICTURE_MODE=routing \
	  PICTURE_MARK=$(R2_TOP)/reports/spares.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r2/picture.tcl \
	  > $(R2_TOP)/logs/picture_final.log 2>&1 || { tail -10 $(R2_TOP)/logs/picture_final.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R2_TOP)/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE_DIR)/sdm_top_sg12_r2_north_band.png PICTURE_MODE=routing \
	  PICTURE_MARK=$(R2_TOP)/reports/spares.txt PICTURE_AREA="150 186 190 197.64" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r2/picture.tcl \
	  > $(R2_TOP)/logs/picture_north.log 2>&1 || { tail -10 $(R2_TOP)/logs/picture_north.log; exit 1; }

# -----------------------------------------------------------------------------
# DRC windows
# -----------------------------------------------------------------------------
# Windows that sign-off's own draw and the seeded draws checked
# (signoff run signoff/sdm_top_sg12_r2.toml --only drc --seed N --out
# build/drc_seeds_sg12_r2/seedN), and which of the target windows (north
# band, west band, spare groups) they hold.
R2_DRC_DRAWS ?= build/signoff/sdm_top_sg12_r2 $(sort $(wildcard build/drc_seeds_sg12_r2/seed*/drc))
.PHONY: r2-drc-windows
r2-drc-windows:
	@mkdir -p $(R2_TOP)/reports
	$(PYTHON_EXE) scripts/drc_windows.py 395.28 197.64 40 20 $(patsubst %/drc,%,$(R2_DRC_DRAWS)) \
	  > $(R2_TOP)/reports/drc_windows.txt
	$(PYTHON_EXE) scripts/r2/drc_window_targets.py $(R2_TOP)/reports/drc_windows.txt \
	  $(R2_TOP)/reports/spares_plan.txt > $(R2_TOP)/reports/drc_window_targets.txt
	@head -1 $(R2_TOP)/reports/drc_window_targets.txt
