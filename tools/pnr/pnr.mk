# -----------------------------------------------------------------------------
# pnr.mk : place-and-route tool command for the layout stages
# -----------------------------------------------------------------------------
# Four threads a run, pinned on the command line and in each script.

PNR_THREADS ?= $(if $(THREADS),$(THREADS),4)
PNR         ?= laypnr -threads $(PNR_THREADS) -no_splash -exit

# Strict runs stop at a constraint that matches nothing or anything dropped
# or guessed, and end by the checks that the stage names
# (tools/pnr/end_checks.tcl). A level lists its strict stages in
# LEVEL_STRICT_STAGES.
PNR_STRICT  ?= --no-guess

# Cell models for netlist simulations of the layout
# Written at run time from the kit's typical Liberty, LVT and SLVT; clock
# gates get none and take the project's own model.
CELL_MODEL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CELL_MODELS     = gatesyn models $(foreach lib,$(CELL_MODEL_LIBS),--lib $(lib)) -o
