# -----------------------------------------------------------------------------
# eco.mk : ECO 1 sources, patched in a copy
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
