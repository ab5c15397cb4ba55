# -----------------------------------------------------------------------------
# sg12_checks.mk : own checks, flat timing and hand-off of the speed grade
# -----------------------------------------------------------------------------
# Release 1.1's checks and hand-off, run on build/sdm_tile_sg12 and
# build/sdm_top_sg12 with the speed grade's constraints and sign-off runs.
# Results go to build/flat_sg12, build/handoff_sg12 and build/sg12. Comes
# after flow/sg12.mk, whose level folders and design files it reads.

SG12_WORK     := build/sg12
SG12_TILE_SDC := constraints/sdm_tile_sg12.sdc
SG12_TOP_SDC  := constraints/sdm_top_sg12.sdc
SG12_TCLSH    ?= tclsh

.PHONY: sdm_tile_sg12-check-floorplan-finish sdm_tile_sg12-check-abstract \
        check-cells-tile-sg12 check-cells-top-sg12 sg12-xcheck test-abstract-check sg12-checks

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# The bit-slice, scan flush and placed floorplan checks of each level are
# the shared targets of flow/layout.mk (sdm_tile_sg12-check-bitslice and
# the like), and the top's own checks stand in flow/sdm_top_sg12/stages.mk.

# Utilization at the pinned core, on the routed tile
# The shared check reads the placed tile, which need only stay under the
# band. The routed tile must round to 58%: 57.5% up to 58.5%.
sdm_tile_sg12-check-floorplan-finish: $(SG12_TILE)/finish.odb
	@mkdir -p $(SG12_TILE)/logs $(SG12_TILE)/reports
	CHECK_LEVEL=sdm_tile_sg12 CHECK_STAGE=finish $(PNR) scripts/check_floorplan.tcl \
	  > $(SG12_TILE)/logs/check_floorplan_finish.log 2>&1 \
	  || { tail -30 $(SG12_TILE)/logs/check_floorplan_finish.log; exit 1; }
	@grep -E "^(PASS|FAIL) utilization" $(SG12_TILE)/logs/check_floorplan_finish.log
	@tail -1 $(SG12_TILE)/logs/check_floorplan_finish.log

# Cells per level against the plan's estimates, and the SLVT share (28% at most)
check-cells-tile-sg12: $(SG12_TILE)/finish.odb
	$(PYTHON) scripts/check_cells.py $(SG12_TILE)/final/sdm_tile.def 27000 28

check-cells-top-sg12: $(SG12_TOP)/finish.odb
	$(PYTHON) scripts/check_cells.py $(SG12_TOP)/final/sdm_top.def 14000 28

# Drop-in abstract of the tile
# The tile's LEF must equal release 1.1's byte for byte. A LEF older than
# the routed tile is refused, since it was written from an earlier layout.
# SG12_TILE_LEF names another file, to see the check fail on a bad one.
SG12_RELEASE_TILE_LEF ?= build/sdm_tile_eco1/views/sdm_tile.lef
SG12_TILE_LEF         ?= $(SG12_TILE)/views/sdm_tile.lef
sdm_tile_sg12-check-abstract: $(SG12_TILE)/finish.odb
	@test $(SG12_TILE_LEF) -nt $(SG12_TILE)/finish.odb \
	  || { echo "sg12: $(SG12_TILE_LEF) is missing or older than the routed tile; make sdm_tile_sg12-views"; exit 1; }
	$(SG12_TCLSH) scripts/check_abstract.tcl $(SG12_RELEASE_TILE_LEF) $(SG12_TILE_LEF)

# The abstract check on small cases: the reference passes, a moved pin, a
# missing pin and a file without a macro must fail
test-abstract-check:
	TCLSH=$(SG12_TCLSH) tests/run_abstract_check.sh

# Four-state reset check
# The RTL and benches are ECO 1's patched copy, the files of eco1-xcheck
# (designs/sdm_top_sg12.json). They run again at the speed grade's clk_core
# period, since the resets cross to clk_fab at another ratio.
SG12_XCHECK_FILES = $(if $(wildcard $(SG12_TOP_DESIGN)),$(shell jq -r '.files[], .bench.files[]' $(SG12_TOP_DESIGN)))
SG12_PERIOD_NS    = $(if $(wildcard $(SG12_TOP_DESIGN)),$(shell jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' $(SG12_TOP_DESIGN)))

sg12-xcheck: eco1-src
	@test -n "$(SG12_PERIOD_NS)" || { echo "sg12: no clk_core period in $(SG12_TOP_DESIGN)"; exit 1; }
	mkdir -p $(SG12_WORK)/xcheck
	printf '%s\n' $(filter-out %/tb/models/%,$(SG12_XCHECK_FILES)) $(BENCH_MODELS) \
	  > $(SG12_WORK)/xcheck/files.f
	$(call BENCH_FOUR_STATE,$(SG12_WORK)/xcheck/files.f,sdm_top_tb,$(BENCH_XCHECK_SEED)) \
	  $(BENCH_XCHECK_RUN) +period_ns=$(SG12_PERIOD_NS) > $(SG12_WORK)/xcheck/run.log 2>&1 || true
	sh tb/xcheck_verdict.sh $(SG12_WORK)/xcheck/run.log

# Every own check of the pair, on the layouts as they stand
sg12-checks: sdm_tile_sg12-check-floorplan sdm_tile_sg12-check-floorplan-finish \
             sdm_tile_sg12-check-bitslice sdm_tile_sg12-check-scan sdm_tile_sg12-check-abstract \
             check-cells-tile-sg12 $(addprefix sdm_top_sg12-,$(sdm_top_sg12_HANDOFF_CHECKS)) \
             check-cells-top-sg12 sg12-xcheck test-abstract-check

# -----------------------------------------------------------------------------
# Flat timing, clock report and hand-off of the pair
# -----------------------------------------------------------------------------
# The release targets, run on the speed grade's folders, constraints and
# sign-off runs, with results in folders of their own. The hand-off adds
# the top's spare-cell list, and its bit-slice script and settings are the
# speed grade's tile flow's. TILE_SDC and TOP_SDC reach the wrong-view
# cases (tests/run_handoff_check.sh) through the environment, so that their
# reports name the constraints of this revision.
SG12_FLAT_VARS    := FLAT_DIR=build/flat_sg12 FLAT_TILE_BUILD=$(SG12_TILE) FLAT_TOP_BUILD=$(SG12_TOP) \
                     FLAT_SIGNOFF_TILE=sdm_tile_sg12 FLAT_SIGNOFF_TOP=sdm_top_sg12 \
                     FLAT_TILE_SDC=$(SG12_TILE_SDC) FLAT_TOP_SDC=$(SG12_TOP_SDC)
SG12_HANDOFF_VARS := HANDOFF_DIR=build/handoff_sg12 HANDOFF_WORK=$(SG12_WORK)/handoff_work \
                     HANDOFF_TILE_BUILD=$(SG12_TILE) HANDOFF_TOP_BUILD=$(SG12_TOP) \
                     HANDOFF_TILE_FLOW=flow/sdm_tile_sg12 \
                     HANDOFF_TILE_SDC=$(SG12_TILE_SDC) HANDOFF_TOP_SDC=$(SG12_TOP_SDC) \
                     HANDOFF_EXTRA_COPIES=sdm_top_spares.txt:$(SG12_TOP)/reports/spares.txt \
                     TILE_SDC=$(SG12_TILE_SDC) TOP_SDC=$(SG12_TOP_SDC)

.PHONY: sg12-flat-timing sg12-clock-report sg12-handoff
sg12-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(SG12_FLAT_VARS)

sg12-clock-report:
	@$(MAKE) --no-print-directory clock-report $(SG12_FLAT_VARS)

sg12-handoff: sdm_tile_sg12-handoff sdm_top_sg12-handoff sg12-checks
	@$(MAKE) --no-print-directory handoff-folder $(SG12_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-check-bad-views $(SG12_HANDOFF_VARS)

# -----------------------------------------------------------------------------
# Before and after
# -----------------------------------------------------------------------------
# Release 1.1's tile at its own period and at 833.333 ps, and the speed
# grade's tile, each timed by stage class on the netlist and SPEF of its
# sign-off run; the table sets them beside both levels' sign-off figures.
SG12_COMPARE := $(SG12_WORK)/compare

# One session: $(call sg12_retime,NAME,SIGNOFF_RUN,SDC,CORNER)
define sg12_retime
$(SG12_COMPARE)/$(1)_$(4)/retime.rpt: scripts/sg12/retime_tile.tcl scripts/flat_timing.tcl $(3) \
    build/signoff/$(2)/layout/final.v build/signoff/$(2)/parasitics/$(4).spef
	@mkdir -p $$(dir $$@)
	@echo "retime: $(1) $(4)"
	@TILE_NETLIST=build/signoff/$(2)/layout/final.v TILE_SPEF=build/signoff/$(2)/parasitics/$(4).spef \
	  TILE_SDC=$(3) TIMING_CORNER=$(4) SIGNOFF_MODE=func RETIME_REPORT=$$@ \
	  $$(FLAT_TIMER) scripts/sg12/retime_tile.tcl > $$(dir $$@)session.log 2>&1 \
	  || { grep -E "^FAIL" $$(dir $$@)session.log; exit 1; }

SG12_RETIME_REPORTS += $(SG12_COMPARE)/$(1)_$(4)/retime.rpt
endef
$(foreach corner,SS FF,\
  $(eval $(call sg12_retime,release,sdm_tile_eco1,constraints/sdm_tile.sdc,$(corner)))\
  $(eval $(call sg12_retime,release_at_sg12,sdm_tile_eco1,$(SG12_TILE_SDC),$(corner)))\
  $(eval $(call sg12_retime,sg12,sdm_tile_sg12,$(SG12_TILE_SDC),$(corner))))

# The table is written even when a session could not run, and then fails
.PHONY: sg12-compare
sg12-compare:
	@$(MAKE) --no-print-directory -k $(SG12_RETIME_REPORTS) || echo "sg12 compare: a retime session failed"
	$(PYTHON) scripts/sg12/compare.py --retime $(SG12_COMPARE) \
	  --release-tile build/signoff/sdm_tile_eco1 --release-top build/signoff/sdm_top_eco1 \
	  --sg12-tile build/signoff/sdm_tile_sg12 --sg12-top build/signoff/sdm_top_sg12 \
	  --output $(SG12_WORK)/compare.txt
