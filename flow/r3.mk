# -----------------------------------------------------------------------------
# r3.mk : release 1.5, the speed grade's top laid out for crosstalk
# -----------------------------------------------------------------------------
# sdm_top_sg12_r3 carries release 1.4's function and synthesis and is laid
# out anew so that the crosstalk delay bound holds by design. Its stages
# live in flow/sdm_top_sg12_r3 and its files in build/sdm_top_sg12_r3.
# Release 1.4's scripts and results are read here, never written.

R3_TOP        := build/sdm_top_sg12_r3
R3_TOP_DESIGN := designs/sdm_top_sg12_r3.json
R3_TOP_FILES   = $(if $(wildcard $(R3_TOP_DESIGN)),$(shell jq -r '.files[]' $(R3_TOP_DESIGN)))
R3_REL14_TOP  := build/sdm_top_sg12_r2

.PHONY: synth-top-r3 check-synth-r3

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Release 1.4's rule, sources, settings and tile view, so that the netlist
# is release 1.4's text.
$(R3_TOP)/synth/inputs.stamp: synth-check-inputs eco2-src $(SG12_TILE_VIEW_LIB)
	@test -n "$(R3_TOP_FILES)" || { echo "r3: no file list in $(R3_TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(R3_TOP_FILES) | $(SG12_TILE_VIEW_LIB)" \
	  $(R3_TOP_FILES) $(SG12_TILE_VIEW_LIB) constraints/sdm_top_sg12.sdc $(SYNTH_SCRIPT)

$(R3_TOP)/synth/sdm_top.v: $(R3_TOP)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(R3_TOP)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(R3_TOP)/synth \
	  SYNTH_FILES='$(R3_TOP_FILES)' SYNTH_SDC=constraints/sdm_top_sg12.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(SG12_TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(R3_TOP)/synth/sdm_top.log 2>&1 \
	  || { tail -n 30 $(R3_TOP)/synth/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(R3_TOP)/synth/sdm_top.summary.txt

synth-top-r3: $(R3_TOP)/synth/sdm_top.v

# The netlist must equal release 1.4's byte for byte. Release 1.4's is
# read as it stands; this rule never rebuilds it.
check-synth-r3: $(R3_TOP)/synth/sdm_top.v
	@test -s $(R3_REL14_TOP)/synth/sdm_top.v || { echo "r3: no release 1.4 netlist"; exit 1; }
	@cmp $(R3_REL14_TOP)/synth/sdm_top.v $(R3_TOP)/synth/sdm_top.v \
	  || { echo "r3: the synthesised netlist differs from release 1.4's"; exit 1; }
	@echo "r3: the synthesised netlist equals release 1.4's"

# -----------------------------------------------------------------------------
# Tile of release 1.5
# -----------------------------------------------------------------------------
# The GDS merge reads release 1.5's tile abstract and layout, so it waits
# for the tile's views (flow/tile_r3.mk).
$(R3_TOP)/final/sdm_top.gds: $(R3_TILE_VIEW_LIB)

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# The level's checks from stages.mk, the equal synthesis, cells and SLVT
# share against the top's cell target of 15,000, and the classification of
# added cells (below).
.PHONY: check-cells-top-r3 r3-checks
check-cells-top-r3: $(R3_TOP)/finish.odb
	$(PYTHON) scripts/check_cells.py $(R3_TOP)/final/sdm_top.def 15000 28

r3-checks: $(addprefix sdm_top_sg12_r3-,$(sdm_top_sg12_r3_HANDOFF_CHECKS)) check-cells-top-r3 check-synth-r3 r3-classify

# -----------------------------------------------------------------------------
# Classification, power by group and spare pins
# -----------------------------------------------------------------------------
# The measurement rules of r2_measure.mk on the new top. The power table
# reads the level's sign-off power folder; R3_POWER names another one,
# such as a power check run alone into its own folder.
R3_MEASURE := $(MEASURE_DIR)/r3
R3_POWER   ?= build/signoff/sdm_top_sg12_r3/power

.PHONY: r3-classify r3-power r3-spare-clearance
r3-classify: $(R3_TOP)/finish.odb
	$(call measure_classify,$(R3_TOP),$(R3_TOP)/final/sdm_top.odb,$(R3_MEASURE))

# Each tile counts with release 1.5's tile run, as the top's sign-off does.
r3-power: MEASURE_TILE_REPORT := build/signoff/sdm_tile_sg12_r3/report.json
r3-power:
	$(call measure_power,$(R3_MEASURE),$(R3_POWER),signoff/sdm_top_sg12_r3.limits.toml)

r3-spare-clearance: $(R3_TOP)/finish.odb
	$(call measure_clearance,$(R3_TOP)/final/sdm_top.odb,$(R3_TOP)/reports/spares.txt,$(R3_MEASURE)/spare_clearance.txt)

# -----------------------------------------------------------------------------
# Flat timing and clock report of the pair
# -----------------------------------------------------------------------------
# Release 1.5's tiles with the new top, on the speed grade's constraints.
R3_FLAT_VARS := FLAT_DIR=build/flat_sg12_r3 FLAT_TILE_BUILD=$(R3_TILE) FLAT_TOP_BUILD=$(R3_TOP) \
                FLAT_SIGNOFF_TILE=sdm_tile_sg12_r3 FLAT_SIGNOFF_TOP=sdm_top_sg12_r3 \
                FLAT_TILE_SDC=$(SG12_TILE_SDC) FLAT_TOP_SDC=$(SG12_TOP_SDC)

.PHONY: r3-flat-timing r3-clock-report
r3-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(R3_FLAT_VARS)

r3-clock-report:
	@$(MAKE) --no-print-directory clock-report $(R3_FLAT_VARS)

# -----------------------------------------------------------------------------
# Hand-off folder of release 1.5
# -----------------------------------------------------------------------------
# Release 1.5's tile and the new top, with the spare list, the crosstalk
# analysis's reports of the tile alone and of the pair flat, and a
# manifest that names the mask set. The reports are those of the last
# run of xtalk-tile_r3 and xtalk-rel15; the folder refuses to build
# without them.
R3_HANDOFF_VARS := HANDOFF_DIR=build/handoff_sg12_r3 HANDOFF_WORK=$(R3_TOP)/handoff_work \
                   HANDOFF_TILE_BUILD=$(R3_TILE) HANDOFF_TOP_BUILD=$(R3_TOP) \
                   HANDOFF_TILE_FLOW=flow/sdm_tile_sg12_r3 \
                   HANDOFF_TILE_SDC=$(SG12_TILE_SDC) HANDOFF_TOP_SDC=$(SG12_TOP_SDC) \
                   HANDOFF_EXTRA_COPIES="sdm_top_spares.txt:$(R3_TOP)/reports/spares.txt \
                     sdm_tile_crosstalk.txt:$(XT_DIR)/tile_r3/summary.txt \
                     sdm_top_crosstalk.txt:$(XT_DIR)/rel15/summary.txt" \
                   TILE_SDC=$(SG12_TILE_SDC) TOP_SDC=$(SG12_TOP_SDC) \
                   MANIFEST_MASK_SET="sdm_top_sg12_r3 with sdm_tile_sg12_r3 (release 1.5), all layers"

.PHONY: r3-handoff
r3-handoff: sdm_tile_sg12_r3-handoff sdm_top_sg12_r3-handoff r3-checks
	@for report in $(XT_DIR)/tile_r3/summary.txt $(XT_DIR)/rel15/summary.txt; do \
	  test -s $$report || { echo "r3: no crosstalk report $$report; make xtalk-tile_r3 xtalk-rel15"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory handoff-folder $(R3_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad-views $(R3_HANDOFF_VARS)

# -----------------------------------------------------------------------------
# Delay cells against the crosstalk hold bound
# -----------------------------------------------------------------------------
# flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv, which the drt stage reads, is
# generated: end reports of the bound on the analysis's pass 1 parasitics
# (scripts/r3/xtalk_paths.tcl, each mode and corner of 'rel15'), then the
# table (scripts/r3/xtalk_delay_pins.py). The committed table was made from
# attempt 5's layout, which had no delay cells (run record 035); this target
# run on a layout that already carries them gives the next round's table.
R3_PATHS_DIR := $(R3_TOP)/xtalk_paths
.PHONY: r3-xtalk-delay-pins
r3-xtalk-delay-pins:
	@mkdir -p $(R3_PATHS_DIR)
	@for session in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${session%_*}; corner=$${session#*_}; all=0; [ $$session = func_SS ] && all=1; \
	  XT_ALL_SETUP=$$all XT_SCOPE=flat SIGNOFF_MODE=$$mode XT_CORNER=$$corner XT_WORK=$(R3_PATHS_DIR)/$$session \
	    TILE_NETLIST=$(call xt_netlist,$(XT_TILE_rel15)) TILE_SDC=$(XT_TILE_SDC_rel15) \
	    TOP_NETLIST=$(call xt_netlist,$(XT_TOP_rel15)) TOP_SDC=$(XT_TOP_SDC_rel15) \
	    XT_LATE=$(XT_DIR)/rel15/pass1/$$session/late.spef XT_EARLY=$(XT_DIR)/rel15/pass1/$$session/early.spef \
	    $(XT_TIMER) scripts/r3/xtalk_paths.tcl > $(R3_PATHS_DIR)/$$session.log 2>&1 \
	    || { tail -5 $(R3_PATHS_DIR)/$$session.log; exit 1; }; \
	done
	$(PYTHON) scripts/r3/xtalk_delay_pins.py \
	  --hold SS:$(R3_PATHS_DIR)/func_SS/hold_pins_hold.rpt --hold FF:$(R3_PATHS_DIR)/func_FF/hold_pins_hold.rpt \
	  --hold SS:$(R3_PATHS_DIR)/shift_SS/hold_pins_hold.rpt --hold FF:$(R3_PATHS_DIR)/shift_FF/hold_pins_hold.rpt \
	  --setup $(R3_PATHS_DIR)/func_SS/all_setup.rpt --out flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed new top with its spare groups, and a close view of a clock
# trunk span that carries the span rule (clknet_7_6_0_clk_core, four times
# the spacing on M6 and M7, in the north band).
R3_PICTURE_SPAN      ?= clknet_7_6_0_clk_core
R3_PICTURE_SPAN_AREA ?= 226 189 246 197.64
.PHONY: sdm_top_sg12_r3-picture
sdm_top_sg12_r3-picture: $(R3_TOP)/finish.odb
	@mkdir -p $(PICTURE_DIR) $(R3_TOP)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R3_TOP)/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE_DIR)/sdm_top_sg12_r3_final.png PICTURE_MODE=routing \
	  PICTURE_MARK=$(R3_TOP)/reports/spares.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r3/picture.tcl \
	  > $(R3_TOP)/logs/picture_final.log 2>&1 || { tail -10 $(R3_TOP)/logs/picture_final.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R3_TOP)/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE_DIR)/sdm_top_sg12_r3_clock_span.png PICTURE_MODE=routing \
	  PICTURE_NETS="$(R3_PICTURE_SPAN)" PICTURE_AREA="$(R3_PICTURE_SPAN_AREA)" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_sg12_r3/picture.tcl \
	  > $(R3_TOP)/logs/picture_span.log 2>&1 || { tail -10 $(R3_TOP)/logs/picture_span.log; exit 1; }

# -----------------------------------------------------------------------------
# DRC windows
# -----------------------------------------------------------------------------
# Windows that sign-off's own draw and the seeded draws checked
# (signoff run signoff/sdm_top_sg12_r3.toml --only drc --seed N --out
# build/drc_seeds_sg12_r3/seedN), which of release 1.4's target windows
# (north band, west band, spare groups) they hold, and which of the windows
# that carry the new clock rules (span and trunk wires on the layers where
# the rules differ from the tree builder's).
R3_DRC_DRAWS ?= build/signoff/sdm_top_sg12_r3 $(sort $(wildcard build/drc_seeds_sg12_r3/seed*/drc))
.PHONY: r3-drc-windows
r3-drc-windows:
	@mkdir -p $(R3_TOP)/reports
	$(PYTHON_EXE) scripts/drc_windows.py 395.28 197.64 40 20 $(patsubst %/drc,%,$(R3_DRC_DRAWS)) \
	  > $(R3_TOP)/reports/drc_windows.txt
	$(PYTHON_EXE) scripts/r2/drc_window_targets.py $(R3_TOP)/reports/drc_windows.txt \
	  $(R3_TOP)/reports/spares_plan.txt > $(R3_TOP)/reports/drc_window_targets.txt
	$(PYTHON_EXE) scripts/r3/drc_window_targets.py $(R3_TOP)/reports/drc_windows.txt \
	  $(R3_TOP)/final/sdm_top.def > $(R3_TOP)/reports/drc_window_clock_rules.txt
	@head -1 $(R3_TOP)/reports/drc_window_targets.txt
	@grep -v "^  unchecked" $(R3_TOP)/reports/drc_window_clock_rules.txt
