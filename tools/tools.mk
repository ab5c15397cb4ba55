# -----------------------------------------------------------------------------
# tools.mk : tool commands, options and thread counts
# -----------------------------------------------------------------------------

# Threads for every tool call, pinned so that runs repeat
THREADS        := 4

# Synthesis
SYNTHESIS      := gatesyn
SYNTH_SCRIPT   := tools/synth/synth.tcl
SYNTH_RUN       = $(SYNTHESIS) $(SYNTH_SCRIPT)
SYNTH_EFFORT   := medium
SYNTH_VERSION  := $(shell $(SYNTHESIS) --version 2>/dev/null | head -n 1)

# Reference netlist of the RTL for the equivalence proof
EQUIV_REF       = $(SYNTHESIS) ref --threads $(THREADS)

# Place and route
ROUTER         := laypnr

# Simulation
SIMULATOR      := poppy

# Four-state run of one bench: $(call BENCH_FOUR_STATE,FILE_LIST,TOP,SEED)
BENCH_FOUR_STATE = $(SIMULATOR) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)

# Equivalence
EQUIVALENCE    := eqcheck
EQUIV_SCRIPT   := tools/equiv/prove.sh
EQUIV_WALL_S   := 3600
EQUIV_VERSION  := $(shell $(EQUIVALENCE) --version 2>/dev/null | head -n 1)
