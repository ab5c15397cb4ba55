# -----------------------------------------------------------------------------
# model.mk : reference model tests and tile vectors
# -----------------------------------------------------------------------------

# Model tests, against hand-derived figures
.PHONY: test-model
test-model:
	python3 -m unittest discover --start-directory model --pattern 'test_*.py'

# Tile vector files, committed with their generator
.PHONY: vectors
vectors:
	python3 model/gen_vectors.py --output-dir tests/cases
