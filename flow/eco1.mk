# -----------------------------------------------------------------------------
# eco1.mk : ECO 1 builds on the release 1.0 layouts
# -----------------------------------------------------------------------------
# ECO 1 (symmetric LLR saturation) starts from release 1.0's routed tile
# and top, which the base stages still build. Its RTL and tests are the
# patched copy under build/eco1/src (eco/eco.mk). Every ECO file lies in
# build/sdm_tile_eco1 and build/sdm_top_eco1.

ECO1_TILE        := build/sdm_tile_eco1
ECO1_TOP         := build/sdm_top_eco1
ECO1_TILE_DESIGN := designs/sdm_tile_eco1.json
ECO1_TOP_DESIGN  := designs/sdm_top_eco1.json
ECO1_TILE_FILES   = $(if $(wildcard $(ECO1_TILE_DESIGN)),$(shell jq -r '.files[]' $(ECO1_TILE_DESIGN)))

.PHONY: eco1-layout eco1-handoff eco1-checks

# -----------------------------------------------------------------------------
# Synthesis of the patched tile RTL
# -----------------------------------------------------------------------------
# The netlist that equivalence compares the ECO layout with. Same settings
# and script as the base tile.
$(ECO1_TILE)/synth/inputs.stamp: synth-check-inputs eco1-src
	@test -n "$(ECO1_TILE_FILES)" || { echo "eco1: no file list in $(ECO1_TILE_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | $(ECO1_TILE_FILES)" $(ECO1_TILE_FILES) \
	  constraints/sdm_tile.sdc $(SYNTH_SCRIPT)

$(ECO1_TILE)/synth/sdm_tile.v: $(ECO1_TILE)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(ECO1_TILE)/synth/stages
	$(SYNTH_COMMON_ENV) SYNTH_TOP=sdm_tile SYNTH_OUT=$(ECO1_TILE)/synth \
	  SYNTH_FILES='$(ECO1_TILE_FILES)' SYNTH_SDC=constraints/sdm_tile.sdc \
	  $(SYNTH_RUN) > $(ECO1_TILE)/synth/sdm_tile.log 2>&1 \
	  || { tail -n 30 $(ECO1_TILE)/synth/sdm_tile.log; exit 1; }
	@test -s $@
	@cat $(ECO1_TILE)/synth/sdm_tile.summary.txt

.PHONY: synth-tile-eco1
synth-tile-eco1: $(ECO1_TILE)/synth/sdm_tile.v

# -----------------------------------------------------------------------------
# Tile ECO stage
# -----------------------------------------------------------------------------
# Redone when the script, its settings or hooks, or the release database
# change in content.
ECO1_TILE_SOURCES := flow/sdm_tile_eco1/eco.tcl flow/sdm_tile_eco1/settings.tcl \
                     flow/sdm_tile/settings.tcl flow/common/kit.tcl flow/common/stage.tcl \
                     flow/common/reports.tcl flow/common/scan.tcl \
                     tools/pnr/tile_eco_open.tcl tools/pnr/tile_eco_route.tcl

$(ECO1_TILE)/stamps/eco.stamp: FORCE build/sdm_tile/finish.odb
	@scripts/stamp.sh $@ --text "$(PNR)" $(ECO1_TILE_SOURCES) constraints/sdm_tile.sdc \
	  build/sdm_tile/finish.odb

# The bit-slice sites and band report are release 1.0's, since the ECO
# moves no register.
$(ECO1_TILE)/finish.odb: $(ECO1_TILE)/stamps/eco.stamp
	@mkdir -p $(ECO1_TILE)/logs $(ECO1_TILE)/reports
	@echo "layout: sdm_tile ECO 1"
	cp build/sdm_tile/bitslice_sites.txt $(ECO1_TILE)/bitslice_sites.txt
	cp build/sdm_tile/reports/bitslice_bands.rpt $(ECO1_TILE)/reports/bitslice_bands.rpt
	@/usr/bin/time -f "sdm_tile_eco1 eco wall %e s peak %M KB" -a -o $(ECO1_TILE)/logs/times.txt \
	  $(PNR) flow/sdm_tile_eco1/eco.tcl > $(ECO1_TILE)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO1_TILE)/logs/eco.log; exit 1; }
	@tail -3 $(ECO1_TILE)/reports/eco_edits.rpt

# GDS, streamed as the base tile's
$(ECO1_TILE)/final/sdm_tile.gds: $(ECO1_TILE)/finish.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_TILE)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) \
	  --reference-dir $(ECO1_TILE)/final
	klayout -zz \
	  -rd design_name=sdm_tile \
	  -rd in_def=$(ECO1_TILE)/final/sdm_tile.def \
	  -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd out_file=$(ECO1_TILE)/final/sdm_tile.stamped.gds \
	  -rd tech_file=$(ECO1_TILE)/final/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_TILE)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TILE)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_clear_times.py $(ECO1_TILE)/final/sdm_tile.stamped.gds $@ >> $(ECO1_TILE)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO1_TILE)/logs/gds.log; exit 1; }
	rm -f $(ECO1_TILE)/final/sdm_tile.stamped.gds

# Views, one session each
.PHONY: sdm_tile_eco1-views
sdm_tile_eco1-views: $(ECO1_TILE)/finish.odb
	$(foreach view,lef $(VIEW_CORNERS),VIEW=$(view) VIEW_SOURCE=final \
	  $(PNR) flow/sdm_tile_eco1/views.tcl > $(ECO1_TILE)/logs/views_$(view).log 2>&1 &&) true

# The top takes the ECO tile only if its abstract is release 1.0's: the
# top's layout is then unchanged, and its ECO is the tile's cell alone.
.PHONY: sdm_tile_eco1-same-abstract
sdm_tile_eco1-same-abstract: sdm_tile_eco1-views | $(TILE_VIEW_FILE)
	@cmp build/sdm_tile/views/sdm_tile.lef $(ECO1_TILE)/views/sdm_tile.lef \
	  || { echo "eco1: the ECO tile's abstract differs from release 1.0's; the top needs an edit"; exit 1; }
	@echo "eco1: the ECO tile's abstract equals release 1.0's"

# -----------------------------------------------------------------------------
# Top ECO stage
# -----------------------------------------------------------------------------
# The top's routed database is taken as released and timed with the ECO
# tile's views; its GDS differs only inside the tile cell.
ECO1_TOP_SOURCES := flow/sdm_top_eco1/eco.tcl flow/sdm_top_eco1/settings.tcl \
                    flow/sdm_top/settings.tcl flow/sdm_top/macros.tcl flow/sdm_top/reports.tcl \
                    flow/common/kit.tcl flow/common/stage.tcl flow/common/reports.tcl \
                    flow/common/scan.tcl flow/sdm_top/scan.tcl flow/sdm_top_eco1/tile_views.tcl

$(ECO1_TOP)/stamps/eco.stamp: FORCE build/sdm_top/finish.odb sdm_tile_eco1-same-abstract
	@scripts/stamp.sh $@ --text "$(PNR)" $(ECO1_TOP_SOURCES) constraints/sdm_top.sdc \
	  build/sdm_top/finish.odb $(ECO1_TILE)/views/sdm_tile_ss.lib $(ECO1_TILE)/views/sdm_tile_ff.lib

$(ECO1_TOP)/finish.odb: $(ECO1_TOP)/stamps/eco.stamp
	@mkdir -p $(ECO1_TOP)/logs $(ECO1_TOP)/reports
	@echo "layout: sdm_top ECO 1"
	@/usr/bin/time -f "sdm_top_eco1 eco wall %e s peak %M KB" -a -o $(ECO1_TOP)/logs/times.txt \
	  $(PNR) flow/sdm_top_eco1/eco.tcl > $(ECO1_TOP)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/eco.log; exit 1; }
	@tail -2 $(ECO1_TOP)/reports/summary.txt

$(ECO1_TOP)/final/sdm_top.gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64
$(ECO1_TOP)/final/sdm_top.gds: $(ECO1_TOP)/finish.odb $(ECO1_TILE)/final/sdm_tile.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_TOP)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(ECO1_TILE)/views/sdm_tile.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --reference-dir $(ECO1_TOP)/final
	klayout -zz \
	  -rd design_name=sdm_top \
	  -rd in_def=$(ECO1_TOP)/final/sdm_top.def \
	  -rd in_files="$(KIT_GDS) $(ECO1_TILE)/final/sdm_tile.gds" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd out_file=$(ECO1_TOP)/final/sdm_top.stamped.gds \
	  -rd tech_file=$(ECO1_TOP)/final/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_clear_times.py $(ECO1_TOP)/final/sdm_top.stamped.gds $@ >> $(ECO1_TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO1_TOP)/logs/gds.log; exit 1; }
	rm -f $(ECO1_TOP)/final/sdm_top.stamped.gds

.PHONY: sdm_top_eco1-views
sdm_top_eco1-views: $(ECO1_TOP)/finish.odb
	$(foreach view,lef $(VIEW_CORNERS),VIEW=$(view) VIEW_SOURCE=final \
	  $(PNR) flow/sdm_top_eco1/views.tcl > $(ECO1_TOP)/logs/views_$(view).log 2>&1 &&) true

eco1-layout: $(ECO1_TILE)/final/sdm_tile.gds sdm_tile_eco1-views $(ECO1_TOP)/final/sdm_top.gds sdm_top_eco1-views

# -----------------------------------------------------------------------------
# Own checks on the ECO pair
# -----------------------------------------------------------------------------
.PHONY: sdm_tile_eco1-check-bitslice sdm_tile_eco1-check-scan sdm_top_eco1-check-scan \
        check-cells-tile-eco1 check-cells-top-eco1 eco1-xcheck

sdm_tile_eco1-check-bitslice: $(ECO1_TILE)/finish.odb
	CHECK_LEVEL=sdm_tile_eco1 CHECK_STAGE=finish $(PNR) scripts/check_bitslice.tcl \
	  > $(ECO1_TILE)/logs/check_bitslice.log 2>&1 \
	  || { tail -30 $(ECO1_TILE)/logs/check_bitslice.log; exit 1; }
	@tail -3 $(ECO1_TILE)/logs/check_bitslice.log

define eco1_scan_flush
$(2)-check-scan: $(3)/finish.odb
	@mkdir -p $(3)/scan
	$$(CELL_MODELS) $(3)/scan/cells.v > $(3)/logs/cell_models.log 2>&1
	tb/scan/run_flush.sh $(1) $(3)/final/$(1).v $(3)/final/scan_chains.txt \
	  $(3)/scan/cells.v $(3)/scan
endef
$(eval $(call eco1_scan_flush,sdm_tile,sdm_tile_eco1,$(ECO1_TILE)))
$(eval $(call eco1_scan_flush,sdm_top,sdm_top_eco1,$(ECO1_TOP)))

check-cells-tile-eco1: $(ECO1_TILE)/finish.odb
	$(PYTHON) scripts/check_cells.py $(ECO1_TILE)/final/sdm_tile.def 27000 28

check-cells-top-eco1: $(ECO1_TOP)/finish.odb
	$(PYTHON) scripts/check_cells.py $(ECO1_TOP)/final/sdm_top.def 14000 28

# Four-state reset check on the patched RTL and benches
ECO1_XCHECK_FILES = $(if $(wildcard $(ECO1_TOP_DESIGN)),$(shell jq -r '.files[], .bench.files[]' $(ECO1_TOP_DESIGN)))

eco1-xcheck: eco1-src
	mkdir -p $(BENCH_BUILD)/xcheck_eco1
	printf '%s\n' $(filter-out %/tb/models/%,$(ECO1_XCHECK_FILES)) $(BENCH_MODELS) \
	  > $(BENCH_BUILD)/xcheck_eco1/files.f
	$(call BENCH_FOUR_STATE,$(BENCH_BUILD)/xcheck_eco1/files.f,sdm_top_tb,$(BENCH_XCHECK_SEED)) \
	  $(BENCH_XCHECK_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/xcheck_eco1/run.log 2>&1 || true
	sh tb/xcheck_verdict.sh $(BENCH_BUILD)/xcheck_eco1/run.log

eco1-checks: sdm_tile_eco1-check-bitslice sdm_tile_eco1-check-scan sdm_top_eco1-check-scan \
             check-cells-tile-eco1 check-cells-top-eco1 eco1-xcheck sdm_top_eco1-check-gds

# -----------------------------------------------------------------------------
# Flat timing, clock report and hand-off of the ECO pair
# -----------------------------------------------------------------------------
# The release 1.0 targets, run on the ECO folders and sign-off runs, with
# their results in folders of their own.
ECO1_FLAT_VARS    := FLAT_DIR=build/flat_eco1 FLAT_TILE_BUILD=$(ECO1_TILE) FLAT_TOP_BUILD=$(ECO1_TOP) \
                     FLAT_SIGNOFF_TILE=sdm_tile_eco1 FLAT_SIGNOFF_TOP=sdm_top_eco1
ECO1_HANDOFF_VARS := HANDOFF_DIR=build/handoff_eco1 HANDOFF_WORK=build/handoff_eco1_work \
                     HANDOFF_TILE_BUILD=$(ECO1_TILE) HANDOFF_TOP_BUILD=$(ECO1_TOP)

.PHONY: eco1-flat-timing eco1-clock-report
eco1-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(ECO1_FLAT_VARS)

eco1-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO1_FLAT_VARS)

eco1-handoff: eco1-layout eco1-checks
	@$(MAKE) --no-print-directory handoff-folder $(ECO1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad-views $(ECO1_HANDOFF_VARS)

# -----------------------------------------------------------------------------
# Start of the top's frozen check
# -----------------------------------------------------------------------------
# The released top DEF in OpenROAD's database (flow/sdm_top_eco1/start_db.tcl)
$(ECO1_TOP)/start/sdm_top.odb: build/sdm_top/final/sdm_top.def build/sdm_tile/views/sdm_tile.lef \
    flow/sdm_top_eco1/start_db.tcl
	@mkdir -p $(dir $@) $(ECO1_TOP)/logs
	START_DEF=build/sdm_top/final/sdm_top.def START_TILE_LEF=build/sdm_tile/views/sdm_tile.lef \
	  START_DB=$@ openroad -threads $(PNR_THREADS) -no_splash -exit flow/sdm_top_eco1/start_db.tcl \
	  > $(ECO1_TOP)/logs/start_db.log 2>&1 || { tail -10 $(ECO1_TOP)/logs/start_db.log; exit 1; }

.PHONY: sdm_top_eco1-start
sdm_top_eco1-start: $(ECO1_TOP)/start/sdm_top.odb

# The top's GDS may differ from release 1.0's only inside the tile cell
.PHONY: sdm_top_eco1-check-gds
sdm_top_eco1-check-gds: $(ECO1_TOP)/final/sdm_top.gds build/sdm_top/final/sdm_top.gds
	$(PYTHON_EXE) scripts/gds_cell_diff.py build/sdm_top/final/sdm_top.gds $(ECO1_TOP)/final/sdm_top.gds sdm_tile

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The routed ECO tile with its 21 new cells highlighted, from the stage's
# edit record.
.PHONY: sdm_tile_eco1-picture
sdm_tile_eco1-picture: $(ECO1_TILE)/finish.odb
	@mkdir -p $(PICTURE_DIR)
	awk '/^u_round\.eco1_/ { print $$1 }' $(ECO1_TILE)/reports/eco_edits.rpt > $(ECO1_TILE)/reports/eco_cells.txt
	@test -s $(ECO1_TILE)/reports/eco_cells.txt || { echo "eco1: no new cell in the edit record"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_TILE)/final/sdm_tile.def \
	  PICTURE_PNG=$(PICTURE_DIR)/sdm_tile_eco1_final.png PICTURE_MODE=placement \
	  PICTURE_MARK=$(ECO1_TILE)/reports/eco_cells.txt \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/common/picture.tcl \
	  > $(ECO1_TILE)/logs/picture.log 2>&1 || { tail -10 $(ECO1_TILE)/logs/picture.log; exit 1; }
