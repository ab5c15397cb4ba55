# -----------------------------------------------------------------------------
# eco2.mk : ECO 2, metal-only register interface revision B on release 1.2
# -----------------------------------------------------------------------------
# ECO 2 starts from release 1.2's routed top (build/sdm_top_sg12), which
# the speed grade's stages still build, and leaves its scripts and results
# as they are. Its sources are ECO 1's copy patched once more
# (build/eco2/src, eco/eco.mk); its layout files lie in
# build/sdm_top_sg12_eco2. The tiles are sdm_tile_sg12's, unchanged.
#
# Stages, each redone when the content of its inputs changes:
#   plan    the plan on release 1.2's final layout (reports/plan_*.rpt)
#   eco     the patch applied and its nets routed in a scratch session
#   splice  the routed nets put into release 1.2's final DEF
#   finish  database, netlist, parasitics and timing of the spliced DEF
# then the GDS, the views and the project's checks.

ECO2_TOP      := build/sdm_top_sg12_eco2
ECO2_FLOW     := flow/sdm_top_sg12_eco2
ECO2_START    := $(SG12_TOP)/final/sdm_top.def
ECO2_START_GDS := $(SG12_TOP)/final/sdm_top.gds
ECO2_TOP_FILES = $(if $(wildcard $(ECO2_TOP_DESIGN)),$(shell jq -r '.files[]' $(ECO2_TOP_DESIGN)))
ECO2_WORK     := build/eco2
comma         := ,

.PHONY: synth-top-eco2 sdm_top_sg12_eco2-plan sdm_top_sg12_eco2-layout sdm_top_sg12_eco2-views \
        eco2-checks eco2-handoff

# -----------------------------------------------------------------------------
# Synthesis of the patched top RTL
# -----------------------------------------------------------------------------
# The netlist that equivalence compares the ECO layout with (files.synth),
# made as release 1.2's top netlist is, from ECO 2's sources.
$(ECO2_TOP)/synth/inputs.stamp: synth-check-inputs eco2-src $(SG12_TILE_VIEW_LIB)
	@test -n "$(ECO2_TOP_FILES)" || { echo "eco2: no file list in $(ECO2_TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(ECO2_TOP_FILES) | $(SG12_TILE_VIEW_LIB)" \
	  $(ECO2_TOP_FILES) $(SG12_TILE_VIEW_LIB) constraints/sdm_top_sg12.sdc $(SYNTH_SCRIPT)

$(ECO2_TOP)/synth/sdm_top.v: $(ECO2_TOP)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(ECO2_TOP)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(ECO2_TOP)/synth \
	  SYNTH_FILES='$(ECO2_TOP_FILES)' SYNTH_SDC=constraints/sdm_top_sg12.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(SG12_TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(ECO2_TOP)/synth/sdm_top.log 2>&1 \
	  || { tail -n 30 $(ECO2_TOP)/synth/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(ECO2_TOP)/synth/sdm_top.summary.txt

synth-top-eco2: $(ECO2_TOP)/synth/sdm_top.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
ECO2_COMMON := $(ECO2_FLOW)/settings.tcl $(ECO2_FLOW)/patch.tcl $(ECO2_FLOW)/patch.txt \
               flow/sdm_top_sg12/settings.tcl flow/sdm_top_sg12/macros.tcl \
               flow/common/kit.tcl flow/common/stage.tcl $(ECO2_START) \
               $(SG12_TILE)/views/sdm_tile.lef

# Runs one stage script: $(call eco2_stage,NAME)
eco2_stage = @mkdir -p $(ECO2_TOP)/logs && echo "layout: sdm_top_sg12_eco2 $(1)" && \
  /usr/bin/time -f "sdm_top_sg12_eco2 $(1) wall %e s peak %M KB" -a -o $(ECO2_TOP)/logs/times.txt \
  $(PNR) $(ECO2_FLOW)/$(1).tcl > $(ECO2_TOP)/logs/$(1).log 2>&1 \
  || { grep -E "FAIL|Error" $(ECO2_TOP)/logs/$(1).log | tail -20; exit 1; }

# Plan, from release 1.2's final layout with both corners' views
$(ECO2_TOP)/stamps/plan.stamp: FORCE $(SG12_TOP)/finish.odb
	@scripts/stamp.sh $@ --text "$(PNR)" $(ECO2_COMMON) $(ECO2_FLOW)/plan.tcl $(ECO2_FLOW)/paths.tcl \
	  flow/common/reports.tcl flow/sdm_top_sg12/reports.tcl constraints/sdm_top_sg12.sdc \
	  $(SG12_TILE)/views/sdm_tile_ss.lib $(SG12_TILE)/views/sdm_tile_ff.lib $(SG12_TOP)/final/sdm_top.spef

$(ECO2_TOP)/reports/plan_nets.rpt: $(ECO2_TOP)/stamps/plan.stamp
	$(call eco2_stage,plan)

sdm_top_sg12_eco2-plan: $(ECO2_TOP)/reports/plan_nets.rpt

# The patch and its route in the scratch session
$(ECO2_TOP)/stamps/eco.stamp: FORCE $(SG12_TOP)/finish.odb
	@scripts/stamp.sh $@ --text "$(PNR)" $(ECO2_COMMON) $(ECO2_FLOW)/eco.tcl

$(ECO2_TOP)/scratch/route.def: $(ECO2_TOP)/stamps/eco.stamp $(ECO2_TOP)/reports/plan_nets.rpt
	$(call eco2_stage,eco)
	@tail -n +2 $(ECO2_TOP)/reports/eco_wires.rpt | awk '{ n++; l += $$4 } END { printf "eco2: %d nets, %.1f um of wire\n", n, l }'

# The routed nets spliced into release 1.2's DEF
$(ECO2_TOP)/final/sdm_top.def: $(ECO2_TOP)/scratch/route.def scripts/eco2/splice_def.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco2/splice_def.py $(ECO2_START) $(ECO2_TOP)/scratch/route.def \
	  $(ECO2_TOP)/scratch/eco_nets.txt $@.part
	mv -f $@.part $@

# Database, netlist, parasitics and timing
$(ECO2_TOP)/stamps/finish.stamp: FORCE $(ECO2_TOP)/final/sdm_top.def $(SG12_TOP)/finish.odb
	@scripts/stamp.sh $@ --text "$(PNR)" $(ECO2_COMMON) $(ECO2_FLOW)/finish.tcl $(ECO2_FLOW)/paths.tcl \
	  $(SG12_TOP)/final/sdm_top.odb $(ECO2_TOP)/scratch/route.def \
	  flow/common/reports.tcl flow/sdm_top_sg12/reports.tcl flow/sdm_top_sg12/geometry.tcl \
	  flow/sdm_top_sg12/clocks.tcl constraints/sdm_top_sg12.sdc $(ECO2_TOP)/final/sdm_top.def \
	  $(SG12_TILE)/views/sdm_tile_ss.lib $(SG12_TILE)/views/sdm_tile_ff.lib

# The database's own DEF must equal the spliced one byte for byte.
$(ECO2_TOP)/finish.odb: $(ECO2_TOP)/stamps/finish.stamp
	$(call eco2_stage,finish)
	@cmp $(ECO2_TOP)/final/sdm_top.def $(ECO2_TOP)/final/sdm_top.db.def \
	  || { echo "eco2: the final database's DEF differs from the spliced DEF"; rm -f $@; exit 1; }
	@echo "eco2: the final database's DEF equals the spliced DEF"

# GDS, streamed as release 1.2's top, with the sg12 tile's GDS
$(ECO2_TOP)/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64
$(ECO2_TOP)/final/sdm_top.gds: $(ECO2_TOP)/finish.odb $(SG12_TILE)/final/sdm_tile.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(ECO2_TOP)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(SG12_TILE)/views/sdm_tile.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --reference-dir $(ECO2_TOP)/final
	klayout -zz \
	  -rd design_name=sdm_top \
	  -rd in_def=$(ECO2_TOP)/final/sdm_top.def \
	  -rd in_files="$(KIT_GDS) $(SG12_TILE)/final/sdm_tile.gds" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd out_file=$(ECO2_TOP)/final/sdm_top.stamped.gds \
	  -rd tech_file=$(ECO2_TOP)/final/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_clear_times.py $(ECO2_TOP)/final/sdm_top.stamped.gds $@ >> $(ECO2_TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO2_TOP)/logs/gds.log; exit 1; }
	rm -f $(ECO2_TOP)/final/sdm_top.stamped.gds

# Views, one session each, from the final database
sdm_top_sg12_eco2-views: $(ECO2_TOP)/finish.odb
	$(foreach view,lef $(VIEW_CORNERS),VIEW=$(view) VIEW_SOURCE=final \
	  $(PNR) $(ECO2_FLOW)/views.tcl > $(ECO2_TOP)/logs/views_$(view).log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/views_$(view).log; exit 1; } &&) true

sdm_top_sg12_eco2-layout: $(ECO2_TOP)/final/sdm_top.gds sdm_top_sg12_eco2-views

# -----------------------------------------------------------------------------
# Own checks of the ECO top
# -----------------------------------------------------------------------------
.PHONY: eco2-check-masks eco2-check-masks-cases eco2-spare-list eco2-check-spares \
        eco2-check-spares-cases sdm_top_sg12_eco2-check-scan sdm_top_sg12_eco2-check-abstract \
        check-cells-top-eco2

# Changed masks against release 1.2's GDS: metal and via layers M1 to M4
# and V1 to V3 only, every base layer and every upper layer unchanged.
eco2-check-masks: $(ECO2_TOP)/final/sdm_top.gds $(ECO2_START_GDS)
	@mkdir -p $(ECO2_TOP)/reports
	$(PYTHON_EXE) scripts/check_masks.py $(ECO2_START_GDS) $(ECO2_TOP)/final/sdm_top.gds sdm_top \
	  --report $(ECO2_TOP)/reports/masks.txt > $(ECO2_TOP)/logs/check_masks.log 2>&1 \
	  || { tail -30 $(ECO2_TOP)/logs/check_masks.log; exit 1; }
	@tail -3 $(ECO2_TOP)/logs/check_masks.log

# The same check must refuse a moved cell and an M5 shape (tests/run_mask_check.sh)
eco2-check-masks-cases: $(ECO2_START_GDS)
	PYTHON_EXE=$(PYTHON_EXE) tests/run_mask_check.sh

# Spare list after the ECO, used and free by group
eco2-spare-list: $(ECO2_TOP)/finish.odb
	SPARES_LEVEL=sdm_top_sg12 SPARES_DEF=$(ECO2_TOP)/final/sdm_top.def \
	  SPARES_PLAN=$(SG12_TOP)/reports/spares_plan.txt SPARES_LIST=$(ECO2_TOP)/reports/spares.txt \
	  $(PNR) scripts/spare_list.tcl > $(ECO2_TOP)/logs/spare_list.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/spare_list.log; exit 1; }
	@grep "^count" $(ECO2_TOP)/reports/spares.txt

# Spare check, taking the used spares as the ECO stage listed them
eco2-check-spares: $(ECO2_TOP)/finish.odb
	CHECK_LEVEL=sdm_top_sg12 CHECK_DEF=$(ECO2_TOP)/final/sdm_top.def \
	  CHECK_PLAN=$(SG12_TOP)/reports/spares_plan.txt CHECK_USED=$(ECO2_TOP)/reports/spares_used.txt \
	  $(PNR) scripts/check_spares.tcl > $(ECO2_TOP)/logs/check_spares.log 2>&1 \
	  || { tail -30 $(ECO2_TOP)/logs/check_spares.log; exit 1; }
	@tail -1 $(ECO2_TOP)/logs/check_spares.log

eco2-check-spares-cases: $(ECO2_TOP)/finish.odb
	PNR="$(PNR)" SPARES_DEF=$(ECO2_TOP)/final/sdm_top.def SPARES_USED=$(ECO2_TOP)/reports/spares_used.txt \
	  SPARES_CASES=$(ECO2_TOP)/spares_cases tests/run_spares_check.sh

# Scan flush of the ECO netlist with release 1.2's chains
sdm_top_sg12_eco2-check-scan: $(ECO2_TOP)/finish.odb
	@mkdir -p $(ECO2_TOP)/scan
	$(CELL_MODELS) $(ECO2_TOP)/scan/cells.v > $(ECO2_TOP)/logs/cell_models.log 2>&1
	tb/scan/run_flush.sh sdm_top $(ECO2_TOP)/final/sdm_top.v $(ECO2_TOP)/final/scan_chains.txt \
	  $(ECO2_TOP)/scan/cells.v $(ECO2_TOP)/scan

# The abstract equals release 1.2's byte for byte: a metal-only change
# keeps the outline, pins and blockages.
sdm_top_sg12_eco2-check-abstract: sdm_top_sg12_eco2-views $(SG12_TOP_LEF)
	@cmp $(SG12_TOP_LEF) $(ECO2_TOP)/views/sdm_top.lef \
	  || { diff $(SG12_TOP_LEF) $(ECO2_TOP)/views/sdm_top.lef | head -20; \
	       echo "eco2: the top's abstract differs from release 1.2's"; exit 1; }
	@echo "eco2: the top's abstract equals release 1.2's"

check-cells-top-eco2: $(ECO2_TOP)/finish.odb
	$(PYTHON) scripts/check_cells.py $(ECO2_TOP)/final/sdm_top.def 14000 28

eco2-checks: eco2-check-masks eco2-check-masks-cases eco2-spare-list eco2-check-spares \
             eco2-check-spares-cases sdm_top_sg12_eco2-check-scan sdm_top_sg12_eco2-check-abstract \
             check-cells-top-eco2 eco2-xcheck

# -----------------------------------------------------------------------------
# Flat timing, clock report, before and after table, hand-off
# -----------------------------------------------------------------------------
ECO2_FLAT_VARS    := FLAT_DIR=build/flat_sg12_eco2 FLAT_TILE_BUILD=$(SG12_TILE) FLAT_TOP_BUILD=$(ECO2_TOP) \
                     FLAT_SIGNOFF_TILE=sdm_tile_sg12 FLAT_SIGNOFF_TOP=sdm_top_sg12_eco2 \
                     FLAT_TILE_SDC=$(SG12_TILE_SDC) FLAT_TOP_SDC=$(SG12_TOP_SDC)
ECO2_HANDOFF_VARS := HANDOFF_DIR=build/handoff_sg12_eco2 HANDOFF_WORK=$(ECO2_WORK)/handoff_work \
                     HANDOFF_TILE_BUILD=$(SG12_TILE) HANDOFF_TOP_BUILD=$(ECO2_TOP) \
                     HANDOFF_TILE_FLOW=flow/sdm_tile_sg12 \
                     HANDOFF_TILE_SDC=$(SG12_TILE_SDC) HANDOFF_TOP_SDC=$(SG12_TOP_SDC) \
                     HANDOFF_EXTRA_COPIES="sdm_top_spares.txt:$(ECO2_TOP)/reports/spares.txt sdm_top_masks.txt:$(ECO2_TOP)/reports/masks.txt" \
                     TILE_SDC=$(SG12_TILE_SDC) TOP_SDC=$(SG12_TOP_SDC)

.PHONY: eco2-flat-timing eco2-clock-report eco2-compare
eco2-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(ECO2_FLAT_VARS)

eco2-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO2_FLAT_VARS)

# Before and after against release 1.2: slack of each changed path, spares
# used, nets rerouted, wire length and power, from the two sign-off runs
# and the ECO's reports
eco2-compare:
	$(PYTHON) scripts/eco2/compare.py --before-run build/signoff/sdm_top_sg12 \
	  --after-run build/signoff/sdm_top_sg12_eco2 --plan $(ECO2_TOP)/reports \
	  --output $(ECO2_WORK)/compare.txt

eco2-handoff: sdm_top_sg12_eco2-layout eco2-checks
	@$(MAKE) --no-print-directory handoff-folder $(ECO2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad-views $(ECO2_HANDOFF_VARS)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The ECO's region of the routed top, used spares and the ECO's nets, and
# a close view of group ahb_0: ECO2_PICTURES entries are NAME:X0,Y0,X1,Y1.
ECO2_PICTURES := region:128,0,246,8 ahb_0:132,0,146,6

.PHONY: sdm_top_sg12_eco2-picture
sdm_top_sg12_eco2-picture: $(ECO2_TOP)/finish.odb
	@mkdir -p $(PICTURE_DIR)
	$(foreach entry,$(ECO2_PICTURES),QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_TOP)/final/sdm_top.def \
	  PICTURE_PNG=$(CURDIR)/$(PICTURE_DIR)/sdm_top_sg12_eco2_$(word 1,$(subst :, ,$(entry))).png \
	  PICTURE_USED=$(ECO2_TOP)/reports/spares_used.txt PICTURE_NETS=$(ECO2_TOP)/scratch/eco_nets.txt \
	  PICTURE_AREA="$(subst $(comma), ,$(word 2,$(subst :, ,$(entry))))" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit $(ECO2_FLOW)/picture.tcl \
	  > $(ECO2_TOP)/logs/picture_$(word 1,$(subst :, ,$(entry))).log 2>&1 \
	  || { tail -10 $(ECO2_TOP)/logs/picture_$(word 1,$(subst :, ,$(entry))).log; exit 1; } &&) true
