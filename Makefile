# -----------------------------------------------------------------------------
# Makefile : Rigaudon-SDM build, test and layout entry points
# -----------------------------------------------------------------------------

# Tool commands and thread counts
include tools/tools.mk

# Sign-off install
# The constraints source its sdc.tcl through SIGNOFF_HOME. The folder is
# the one above the bin/ of the signoff command on the path, and may be
# given on make's command line instead.
SIGNOFF      ?= signoff
SIGNOFF_HOME ?= $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v $(SIGNOFF) 2>/dev/null))))
export SIGNOFF_HOME

.PHONY: check-signoff-home
check-signoff-home:
	@test -n "$(SIGNOFF_HOME)" || { echo "make: SIGNOFF_HOME is empty and no $(SIGNOFF) command is on the path; set SIGNOFF_HOME to the sign-off install folder"; exit 1; }
	@test -f "$(SIGNOFF_HOME)/sdc.tcl" || { echo "make: SIGNOFF_HOME=$(SIGNOFF_HOME) holds no sdc.tcl"; exit 1; }

# Reference model and benches
-include model/model.mk
-include tb/bench.mk

# ECO 1 sources, a patched copy of the frozen ones
-include eco/eco.mk

# Synthesis, equivalence, layout stages and hand-off
-include flow/synth.mk
-include flow/equiv.mk
-include flow/layout.mk
-include flow/flat.mk
-include flow/handoff.mk

# ECO 1 on the release 1.0 layouts
-include flow/eco1.mk

# The 1.2 GHz speed grade, a new implementation of release 1.1's function
-include flow/sg12.mk
-include flow/sg12_checks.mk

# ECO 2, metal-only register interface revision B on the speed grade's top
-include flow/eco2.mk

# Release 1.4: the speed grade's top implemented anew
-include flow/r2.mk
-include flow/r2_measure.mk

# The block's own crosstalk analysis of every current release
-include flow/xtalk.mk

# Release 1.5: the speed grade's tile and top laid out anew for crosstalk
-include flow/tile_r3.mk
-include flow/r3.mk

.PHONY: all
all: test

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The README's test command. Function checks of both levels, the tile's
# flow through global placement with its proof and floorplan checks, and
# the early constraint checks of both levels. Runs one after the other, so
# that a sign-off run never shares the machine with another.
PYTHON  ?= python3

.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function: test-model eco1-src eco1-test-model xcheck eco1-xcheck eco2-src eco2-xcheck test-checks test-xtalk
	$(SIGNOFF) run signoff/sdm_tile.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_top.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_tile_eco1.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_top_eco1.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_tile_sg12.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_top_sg12.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/sdm_top_sg12_eco2.toml --only lock,design,bench,coverage,mutants,faults
	$(SIGNOFF) run signoff/sdm_top_sg12_r2.toml --only lock,design,bench,coverage,mutants,faults

ci-flow: sdm_tile-place
	$(MAKE) equiv-tile-placed
	$(MAKE) sdm_tile-check-floorplan

ci-early: sdm_tile-place synth-top
	$(SIGNOFF) run signoff/sdm_tile.toml --early build/sdm_tile/place.def
	$(SIGNOFF) run signoff/sdm_top.toml --early build/sdm_top/synth/sdm_top.v

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from a clean checkout to GDS and views, tile first, then the
# whole sign-off run of each level, the project's own checks and the
# hand-off folder; release 1.0's levels first, then ECO 1's, then the 1.2 GHz
# speed grade's, then ECO 2's top. SIGNOFF_FLAGS is empty for a working
# run; 'make release' sets the release bars, under which nothing may be
# open.
SIGNOFF_FLAGS ?=

# Sign-off's threads: empty lets it take every core, as a run alone does;
# a run beside other work pins it (SIGNOFF_JOBS="-j 8"). The count changes
# the run's time, not its figures.
SIGNOFF_JOBS ?=

# The crosstalk analysis of each release runs in its chain, beside flat
# timing (flow/xtalk.mk): two timer sessions side by side, two threads each.
XT_CHAIN_JOBS ?= -j 2 XT_THREADS=2

.PHONY: signoff signoff-tile signoff-top signoff-tile-eco1 signoff-top-eco1 release
.PHONY: signoff-tile-sg12 signoff-top-sg12 signoff-top-eco2 signoff-top-r2 signoff-1.1 signoff-1.3 signoff-1.4

# Four chains that share only layouts: releases 1.0 and 1.1, releases
# 1.2 and 1.3, release 1.4 (the sg12 tile and the new top), and release
# 1.5 (the tile and the top laid out anew for crosstalk). Within a chain
# one sign-off run goes at a time. The speed grade's before/after table
# reads the first two chains' runs, so it comes after them.
signoff: signoff-1.1 signoff-1.3 signoff-1.4
	$(MAKE) sg12-compare
	$(MAKE) signoff-1.5

signoff-1.1: signoff-tile signoff-top signoff-tile-eco1 signoff-top-eco1
	$(MAKE) handoff
	$(MAKE) eco1-handoff

signoff-1.3: signoff-tile-sg12 signoff-top-sg12 signoff-top-eco2
	$(MAKE) sg12-handoff
	$(MAKE) eco2-handoff

signoff-1.4: signoff-top-r2
	$(MAKE) r2-handoff
	$(MAKE) ir-ss

# Release 1.5: the tile laid out anew for crosstalk and signed off, then
# its crosstalk analysis (a gate), the new top on it and the hand-off
# folder. Each step after the tile runs even when one before it fails, so
# that every result of the release is built; the chain then fails, naming
# each step that failed.
signoff-1.5: signoff-tile-r3
	@status=0; \
	$(MAKE) --no-print-directory $(XT_CHAIN_JOBS) xtalk-tile_r3 || { echo "release 1.5: crosstalk analysis tile_r3 failed"; status=1; }; \
	$(MAKE) --no-print-directory signoff-top-r3 || { echo "release 1.5: signoff-top-r3 failed"; status=1; }; \
	$(MAKE) --no-print-directory r3-handoff || { echo "release 1.5: r3-handoff failed"; status=1; }; \
	exit $$status

# 'make release' runs the chains one after the other. One after the
# other, they come to about seven hours (run record 032, before the
# crosstalk analyses joined them), so each chain also runs as a target of
# its own, each in a clean clone of its own, side by side: 'make
# release-1.1', 'release-1.3', 'release-1.4' and 'release-1.5'.
# sg12-compare, which reads the first two, then runs in neither.
.PHONY: release-1.1 release-1.3 release-1.4 release-1.5
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

release-1.1:
	$(MAKE) signoff-1.1 SIGNOFF_FLAGS=--release

release-1.3:
	$(MAKE) signoff-1.3 SIGNOFF_FLAGS=--release

release-1.4:
	$(MAKE) signoff-1.4 SIGNOFF_FLAGS=--release

release-1.5:
	$(MAKE) signoff-1.5 SIGNOFF_FLAGS=--release

signoff-tile: sdm_tile-handoff check-cells-tile
	$(SIGNOFF) run signoff/sdm_tile.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)

signoff-top: signoff-tile sdm_top-handoff check-cells-top
	$(SIGNOFF) run signoff/sdm_top.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)
	$(MAKE) flat-timing clock-report

# ECO 1: the patched RTL's netlist, the tile's ECO stage and views, then
# the top's, each with the project's checks
signoff-tile-eco1: signoff-top synth-tile-eco1 build/sdm_tile_eco1/final/sdm_tile.gds \
    sdm_tile_eco1-views sdm_tile_eco1-check-bitslice sdm_tile_eco1-check-scan check-cells-tile-eco1
	$(SIGNOFF) run signoff/sdm_tile_eco1.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)

signoff-top-eco1: signoff-tile-eco1 eco1-layout eco1-checks sdm_top_eco1-start
	$(SIGNOFF) run signoff/sdm_top_eco1.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)
	$(MAKE) eco1-flat-timing eco1-clock-report
	$(MAKE) $(XT_CHAIN_JOBS) xtalk-tile_eco1 xtalk-rel11

# The speed grade: each level's layout, views and checks (flow/sg12_checks.mk).
# Its drop-in checks read ECO 1's layouts and views, not its sign-off runs.
signoff-tile-sg12: eco1-layout sdm_tile_sg12-handoff sdm_tile_sg12-check-floorplan-finish \
    sdm_tile_sg12-check-abstract check-cells-tile-sg12
	$(SIGNOFF) run signoff/sdm_tile_sg12.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)

signoff-top-sg12: signoff-tile-sg12 sdm_top_sg12-handoff check-cells-top-sg12 sg12-xcheck
	$(SIGNOFF) run signoff/sdm_top_sg12.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)
	$(MAKE) sg12-flat-timing sg12-clock-report

# ECO 2: the patched RTL's netlist, the metal-only stage on release 1.2's
# routed top, its views and checks, after release 1.2's sign-off
signoff-top-eco2: signoff-top-sg12 synth-top-eco2 sdm_top_sg12_eco2-layout eco2-checks
	$(SIGNOFF) run signoff/sdm_top_sg12_eco2.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)
	$(MAKE) eco2-flat-timing eco2-clock-report eco2-compare
	$(MAKE) $(XT_CHAIN_JOBS) xtalk-tile_sg12 xtalk-rel13

# Release 1.4: the new top on the sg12 tile's views and sign-off run, with
# its own checks, flat timing and clock report. Its drop-in checks read
# release 1.2's abstract and release 1.3's final DEF, whose layouts (not
# their sign-off runs) this chain builds.
signoff-top-r2: signoff-tile-sg12 synth-top-r2 sdm_top_sg12_eco2-layout sdm_top_sg12_r2-handoff r2-checks
	$(SIGNOFF) run signoff/sdm_top_sg12_r2.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)
	$(MAKE) r2-flat-timing r2-clock-report
	$(MAKE) $(XT_CHAIN_JOBS) xtalk-rel14

# Static IR drop of release 1.4's two levels at SS, 0.63 V, 100 C, where
# requirement 4 states it. Sign-off's power corner is TT, where the power
# goals are judged, so the drop at SS has configurations of their own, run
# with --only power,ir into their own folders. The tile runs first: the top
# adds each tile's SS power, which scripts/ir/tile_power.py takes from the
# tile's run (from a partial run, sign-off counts a block at its Liberty
# view alone). A failed drop fails sign-off's verdict and the target.
.PHONY: ir-ss
ir-ss: check-signoff-home sdm_tile_sg12-layout $(SG12_TILE_VIEW_LIB) sdm_top_sg12_r2-layout
	$(SIGNOFF) run signoff/sdm_tile_sg12_ir_ss.toml --only power,ir -v \
	  --out build/signoff/sdm_tile_sg12_ir_ss $(SIGNOFF_JOBS)
	$(PYTHON) scripts/ir/tile_power.py --report build/signoff/sdm_tile_sg12_ir_ss/report.json \
	  --corner SS --macro sdm_tile --out build/ir_ss/sdm_tile_power_ss.toml
	$(SIGNOFF) run signoff/sdm_top_sg12_r2_ir_ss.toml --only power,ir -v \
	  --out build/signoff/sdm_top_sg12_r2_ir_ss $(SIGNOFF_JOBS)

# Release 1.5's tile: the released tile's netlist, its layout with the
# crosstalk edits, views and checks, then sign-off. The crosstalk analysis
# of the tile alone, which gates it, runs in signoff-1.5.
.PHONY: signoff-tile-r3 signoff-1.5
signoff-tile-r3: signoff-tile-sg12 sdm_tile_sg12_r3-handoff r3-tile-checks
	$(SIGNOFF) run signoff/sdm_tile_sg12_r3.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS)

# Release 1.5's top: its synthesis (equal to release 1.4's), layout, views
# and checks, on the tile above. Its drop-in checks read release 1.2's
# abstract and release 1.4's final DEF and netlist, whose layouts (not
# their sign-off runs) this chain builds. Sign-off, the power table by
# group, the spare-pin clearance, flat timing, the clock report and the crosstalk analysis of the
# pair (a gate) each run even when one before them fails; the target then
# fails, naming each step that failed.
.PHONY: signoff-top-r3
signoff-top-r3: signoff-tile-r3 synth-top-r2 synth-top-r3 sdm_top_sg12_eco2-layout sdm_top_sg12_r2-layout \
    sdm_top_sg12_r3-handoff r3-checks
	@status=0; \
	$(SIGNOFF) run signoff/sdm_top_sg12_r3.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS) \
	  || { echo "release 1.5: sign-off of sdm_top_sg12_r3 failed"; status=1; }; \
	$(MAKE) --no-print-directory r3-power || { echo "release 1.5: r3-power failed"; status=1; }; \
	$(MAKE) --no-print-directory r3-spare-clearance || { echo "release 1.5: r3-spare-clearance failed"; status=1; }; \
	$(MAKE) --no-print-directory r3-flat-timing r3-clock-report || { echo "release 1.5: flat timing failed"; status=1; }; \
	$(MAKE) --no-print-directory $(XT_CHAIN_JOBS) xtalk-rel15 || { echo "release 1.5: crosstalk analysis rel15 failed"; status=1; }; \
	exit $$status

# The cell and SLVT check, the abstract check, the four-state verdict and
# the tile power reader on small cases: the good ones pass, the bad ones
# must fail
.PHONY: test-checks
test-checks: test-abstract-check
	PYTHON=$(PYTHON) tests/run_checks.sh
	tests/run_xcheck_verdict_check.sh
	PYTHON=$(PYTHON) tests/run_tile_power_check.sh

# Cells per level against the plan's estimates, and the SLVT share (28% at most)
.PHONY: check-cells-tile check-cells-top
check-cells-tile: sdm_tile-layout
	$(PYTHON) scripts/check_cells.py build/sdm_tile/final/sdm_tile.def 27000 28

check-cells-top: sdm_top-layout
	$(PYTHON) scripts/check_cells.py build/sdm_top/final/sdm_top.def 14000 28
