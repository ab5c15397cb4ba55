# -----------------------------------------------------------------------------
# r2_measure.mk : added cells and power by group of a routed top
# -----------------------------------------------------------------------------
# The classification reads a top level's build folder (stage checkpoints
# and synthesised netlist) and the final database to classify; the power
# tables read the classification and a sign-off power folder. Both only
# read the levels' files. The generic targets take the folders as
# variables, for release 1.3 and the new top alike:
#
#   make r2-classify MEASURE_LEVEL=build/sdm_top_sg12_r2 \
#        MEASURE_FINAL=build/sdm_top_sg12_r2/final/sdm_top.odb MEASURE_OUT=build/r2_measure/r2
#   make r2-power MEASURE_OUT=build/r2_measure/r2 MEASURE_POWER=build/signoff/sdm_top_sg12_r2/power \
#        MEASURE_LIMITS=signoff/sdm_top_sg12_r2.limits.toml

MEASURE_DIR         := build/r2_measure
MEASURE_LEVEL       ?= build/sdm_top_sg12
MEASURE_FINAL       ?= build/sdm_top_sg12_eco2/final/sdm_top.odb
MEASURE_OUT         ?= $(MEASURE_DIR)/rel13
MEASURE_POWER       ?= $(MEASURE_DIR)/signoff_rel13/power
MEASURE_LIMITS      ?= signoff/sdm_top_sg12_eco2.limits.toml
MEASURE_TILE_REPORT ?= build/signoff/sdm_tile_sg12/report.json

.PHONY: r2-classify r2-power r2-classify-1.3 r2-power-1.3 r2-classify-check r2-power-check

# Stage, cause and net class of every added cell; the tables go to
# OUT/summary.txt. $(call measure_classify,LEVEL,FINAL,OUT)
define measure_classify
	@mkdir -p $(3)
	CLASSIFY_DIR=$(1) CLASSIFY_FINAL=$(2) CLASSIFY_OUT=$(3) \
	  $(PNR) scripts/r2/classify_cells.tcl > $(3)/classify.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(3)/classify.log | head -40; exit 1; }
	@tail -1 $(3)/classify.log
endef

# Power by group. Each SRAM counts with the limits' macro_mw and each
# tile with its own sign-off run's power, as sign-off counts them.
# $(call measure_power,OUT,POWER,LIMITS)
define measure_power
	@test -s $(2)/instances.tsv || { echo "r2-power: no sign-off power table in $(2)"; exit 1; }
	@test -s $(1)/cells_all.tsv || { echo "r2-power: no classification in $(1)"; exit 1; }
	$(PYTHON) scripts/r2/power_groups.py --cells $(1) --power $(2) \
	  --limits $(3) --macro-report sdm_tile=$(MEASURE_TILE_REPORT) \
	  --out $(1)/power_groups.txt > $(1)/power_groups.log 2>&1 \
	  || { tail -20 $(1)/power_groups.log; exit 1; }
	@tail -1 $(1)/power_groups.log
endef

r2-classify:
	$(call measure_classify,$(MEASURE_LEVEL),$(MEASURE_FINAL),$(MEASURE_OUT))

r2-power:
	$(call measure_power,$(MEASURE_OUT),$(MEASURE_POWER),$(MEASURE_LIMITS))

# Release 1.3: release 1.2's stage checkpoints with ECO 2's final
# database, which has the same cells
MEASURE_OUT_1_3 := $(MEASURE_DIR)/rel13

r2-classify-1.3:
	$(call measure_classify,build/sdm_top_sg12,build/sdm_top_sg12_eco2/final/sdm_top.odb,$(MEASURE_OUT_1_3))

# Release 1.3's power folder comes from sign-off's power check alone, run
# into a folder of its own when it is missing (about a minute and a half
# on four cores). MEASURE_POWER_1_3 names another folder of the same run.
MEASURE_SIGNOFF_1_3 := $(MEASURE_DIR)/signoff_rel13
MEASURE_POWER_1_3   ?= $(MEASURE_SIGNOFF_1_3)/power

$(MEASURE_SIGNOFF_1_3)/power/instances.tsv: | check-signoff-home
	$(SIGNOFF) run signoff/sdm_top_sg12_eco2.toml --only power --out $(MEASURE_SIGNOFF_1_3) -j $(PNR_THREADS)
	@test -s $@

r2-power-1.3: $(if $(filter $(MEASURE_SIGNOFF_1_3)/power,$(MEASURE_POWER_1_3)),$(MEASURE_SIGNOFF_1_3)/power/instances.tsv)
	$(call measure_power,$(MEASURE_OUT_1_3),$(MEASURE_POWER_1_3),signoff/sdm_top_sg12_eco2.limits.toml)

# The classification must refuse a database with a cell that no stage
# added and no prefix names
r2-classify-check:
	PNR="$(PNR)" tests/run_classify_check.sh

# The power tables must refuse a power table with an instance that the
# classification lacks, and an SRAM addition that misses sign-off's total
r2-power-check:
	PYTHON=$(PYTHON) POWER_CELLS=$(MEASURE_OUT_1_3) POWER_FOLDER=$(MEASURE_POWER_1_3) tests/run_power_groups_check.sh

# -----------------------------------------------------------------------------
# Free spare pins against other nets' wiring
# -----------------------------------------------------------------------------
# Counts, for each signal pin of each free spare gate, other nets' M2 and V1
# shapes over its M1 shapes and its free access points. The target fails
# while any pin has other wiring over it: release 1.4's top does (a listed
# miss), so neither 'make signoff' nor CI runs it.
# $(call measure_clearance,DB,SPARES,OUT)
define measure_clearance
	@mkdir -p $(dir $(3))
	CLEAR_DB=$(1) CLEAR_SPARES=$(2) CLEAR_OUT=$(3) \
	  $(PNR) scripts/r2/spare_pin_clearance.tcl > $(3).log 2>&1; \
	  status=$$?; grep -E "^(spare pins|PASS|FAIL)" $(3).log; exit $$status
endef

.PHONY: r2-spare-clearance r2-spare-clearance-1.3 r2-spare-clearance-check

r2-spare-clearance:
	$(call measure_clearance,build/sdm_top_sg12_r2/final/sdm_top.odb,build/sdm_top_sg12_r2/reports/spares.txt,$(MEASURE_DIR)/r2/spare_clearance.txt)

# Release 1.3: ECO 2's database with release 1.2's spare list (ECO 2 used
# some of its gates, which the check then finds driving a load)
r2-spare-clearance-1.3:
	$(call measure_clearance,build/sdm_top_sg12_eco2/final/sdm_top.odb,build/sdm_top_sg12/reports/spares.txt,$(MEASURE_DIR)/rel13/spare_clearance.txt)

# The check must pass a gate that it found clear and refuse a crossed gate,
# a missing spare and an unparsed list line
r2-spare-clearance-check:
	PNR="$(PNR)" tests/run_spare_clearance_check.sh
