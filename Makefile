# -----------------------------------------------------------------------------
# Makefile : Rigaudon-SDM build, test and layout entry points
# -----------------------------------------------------------------------------

# Tool commands and thread counts
include tools/tools.mk

# Reference model and benches
-include model/model.mk
-include tb/bench.mk

# Synthesis, equivalence and layout stages
-include flow/synth.mk
-include flow/equiv.mk
-include flow/layout.mk

.PHONY: all
all: test
