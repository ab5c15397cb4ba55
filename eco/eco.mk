# -----------------------------------------------------------------------------
# eco.mk : ECO sources, patched in copies
# -----------------------------------------------------------------------------

# The frozen RTL, model and bench stay as released, so that release 1.0
# rebuilds unchanged. ECO 1 is a patch on a copy of them in build/eco1/src,
# where the patched model writes the tile vectors again.
ECO1_PATCH := eco/eco1.patch
ECO1_DIR   := build/eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_BASE  := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv))
ECO1_READY := $(ECO1_SRC)/ready

.PHONY: eco1-src eco1-check-inputs eco1-test-model

eco1-src: $(ECO1_READY)

# Content stamp over the patch and every copied file
eco1-check-inputs:
	@test -f $(ECO1_PATCH) || { echo "eco: $(ECO1_PATCH) missing"; exit 1; }

$(ECO1_DIR)/inputs.stamp: eco1-check-inputs
	@scripts/stamp.sh $@ $(ECO1_PATCH) $(ECO1_BASE)

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# Every hunk must apply at its own line with no fuzz. An offset is taken as
# a failure too, since it means the frozen files moved under the patch. The
# tile vectors are then written by the patched model.
$(ECO1_READY): $(ECO1_DIR)/inputs.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_BASE) $(ECO1_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH)) > $(ECO1_DIR)/patch.log 2>&1 \
	  || { cat $(ECO1_DIR)/patch.log; echo "eco: $(ECO1_PATCH) does not apply"; exit 1; }
	@! grep -q '^Hunk' $(ECO1_DIR)/patch.log \
	  || { cat $(ECO1_DIR)/patch.log; echo "eco: $(ECO1_PATCH) applies only with an offset"; exit 1; }
	python3 $(ECO1_SRC)/model/gen_vectors.py > $(ECO1_DIR)/vectors.log 2>&1 \
	  || { cat $(ECO1_DIR)/vectors.log; exit 1; }
	touch $@

# -----------------------------------------------------------------------------
# Model tests in the copy
# -----------------------------------------------------------------------------
eco1-test-model: $(ECO1_READY)
	python3 -m unittest discover --start-directory $(ECO1_SRC)/model --pattern 'test_*.py'

# -----------------------------------------------------------------------------
# ECO 2 sources
# -----------------------------------------------------------------------------
# ECO 2 (register interface revision B) is a patch on ECO 1's patched copy,
# applied in a copy of its own in build/eco2/src, so that releases 1.0 to
# 1.2 rebuild unchanged. It changes the top's register slave and bench only.
# The model holds no register map, so its tests and vectors are ECO 1's.
ECO2_PATCH := eco/eco2.patch
ECO2_DIR   := build/eco2
ECO2_SRC   := $(ECO2_DIR)/src
ECO2_BASE  := $(addprefix $(ECO1_SRC)/,$(ECO1_BASE))
ECO2_READY := $(ECO2_SRC)/ready

.PHONY: eco2-src eco2-check-inputs eco2-xcheck

eco2-src: $(ECO2_READY)

# Content stamp over the patch and ECO 1's patched files
eco2-check-inputs:
	@test -f $(ECO2_PATCH) || { echo "eco: $(ECO2_PATCH) missing"; exit 1; }

$(ECO2_DIR)/inputs.stamp: eco2-check-inputs $(ECO1_READY)
	@scripts/stamp.sh $@ $(ECO2_PATCH) $(ECO2_BASE)

# Patched copy
# The whole of ECO 1's copy is taken, its vectors included, without its
# ready mark. As for ECO 1, a hunk with fuzz or an offset fails.
$(ECO2_READY): $(ECO2_DIR)/inputs.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_DIR)
	cp -a $(ECO1_SRC) $(ECO2_SRC)
	rm -f $(ECO2_SRC)/ready
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO2_SRC) -i $(abspath $(ECO2_PATCH)) > $(ECO2_DIR)/patch.log 2>&1 \
	  || { cat $(ECO2_DIR)/patch.log; echo "eco: $(ECO2_PATCH) does not apply"; exit 1; }
	@! grep -q '^Hunk' $(ECO2_DIR)/patch.log \
	  || { cat $(ECO2_DIR)/patch.log; echo "eco: $(ECO2_PATCH) applies only with an offset"; exit 1; }
	touch $@

# Four-state reset check on the ECO 2 copy
# The top bench's reset run at the speed grade's clk_core period, with the
# files of designs/sdm_top_sg12_eco2.json.
ECO2_TOP_DESIGN   := designs/sdm_top_sg12_eco2.json
ECO2_XCHECK_DIR   := $(BENCH_BUILD)/xcheck_eco2
ECO2_XCHECK_FILES  = $(if $(wildcard $(ECO2_TOP_DESIGN)),$(shell jq -r '.files[], .bench.files[]' $(ECO2_TOP_DESIGN)))
ECO2_PERIOD_NS     = $(if $(wildcard $(ECO2_TOP_DESIGN)),$(shell jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' $(ECO2_TOP_DESIGN)))

eco2-xcheck: eco2-src
	@test -n "$(ECO2_XCHECK_FILES)" || { echo "eco2: no file list in $(ECO2_TOP_DESIGN)"; exit 1; }
	@test -n "$(ECO2_PERIOD_NS)" || { echo "eco2: no clk_core period in $(ECO2_TOP_DESIGN)"; exit 1; }
	mkdir -p $(ECO2_XCHECK_DIR)
	printf '%s\n' $(filter-out %/tb/models/%,$(ECO2_XCHECK_FILES)) $(BENCH_MODELS) \
	  > $(ECO2_XCHECK_DIR)/files.f
	$(call BENCH_FOUR_STATE,$(ECO2_XCHECK_DIR)/files.f,sdm_top_tb,$(BENCH_XCHECK_SEED)) \
	  $(BENCH_XCHECK_RUN) +period_ns=$(ECO2_PERIOD_NS) > $(ECO2_XCHECK_DIR)/run.log 2>&1 || true
	sh tb/xcheck_verdict.sh $(ECO2_XCHECK_DIR)/run.log
