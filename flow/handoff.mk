# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels in one folder
# -----------------------------------------------------------------------------
# 'make handoff' builds each level's layout, views and checks, then fills
# build/handoff/ with the views, the plain SDC of each level, mode and
# corner, the bit-slice placement files, the faithfulness check of the
# SDC and a manifest. Each timer session runs with HANDOFF_THREADS
# threads; with make -j N, set HANDOFF_THREADS to 4 / N so that the
# 4-thread limit holds.

HANDOFF_DIR      := build/handoff
HANDOFF_WORK     := build/handoff_work
HANDOFF_THREADS  ?= 4
HANDOFF_TIMER     = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TCLSH    ?= tclsh

HANDOFF_LEVELS   := sdm_tile sdm_top
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := SS TT FF

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Each entry is NAME:SOURCE. A copy is rewritten only when its content
# changes, so that the SDCs and checks downstream are not redone when the
# views targets rewrite equal files.

# The layouts come from release 1.0's folders unless a revision names its
# own (flow/eco1.mk).
HANDOFF_TILE_BUILD ?= build/sdm_tile
HANDOFF_TOP_BUILD  ?= build/sdm_top

# A revision with a tile flow of its own hands over that flow's bit-slice
# script and settings, and may add files (flow/sg12_checks.mk).
HANDOFF_TILE_FLOW    ?= flow/sdm_tile
HANDOFF_EXTRA_COPIES ?=

HANDOFF_COPIES := \
  sdm_tile.gds:$(HANDOFF_TILE_BUILD)/final/sdm_tile.gds \
  sdm_tile.lef:$(HANDOFF_TILE_BUILD)/views/sdm_tile.lef \
  sdm_tile_ss.lib:$(HANDOFF_TILE_BUILD)/views/sdm_tile_ss.lib \
  sdm_tile_tt.lib:$(HANDOFF_TILE_BUILD)/views/sdm_tile_tt.lib \
  sdm_tile_ff.lib:$(HANDOFF_TILE_BUILD)/views/sdm_tile_ff.lib \
  sdm_tile.v:$(HANDOFF_TILE_BUILD)/final/sdm_tile.v \
  sdm_tile.spef:$(HANDOFF_TILE_BUILD)/final/sdm_tile.spef \
  sdm_tile_scan_chains.txt:$(HANDOFF_TILE_BUILD)/final/scan_chains.txt \
  sdm_top.gds:$(HANDOFF_TOP_BUILD)/final/sdm_top.gds \
  sdm_top.lef:$(HANDOFF_TOP_BUILD)/views/sdm_top.lef \
  sdm_top_ss.lib:$(HANDOFF_TOP_BUILD)/views/sdm_top_ss.lib \
  sdm_top_tt.lib:$(HANDOFF_TOP_BUILD)/views/sdm_top_tt.lib \
  sdm_top_ff.lib:$(HANDOFF_TOP_BUILD)/views/sdm_top_ff.lib \
  sdm_top.v:$(HANDOFF_TOP_BUILD)/final/sdm_top.v \
  sdm_top.spef:$(HANDOFF_TOP_BUILD)/final/sdm_top.spef \
  sdm_top_scan_chains.txt:$(HANDOFF_TOP_BUILD)/final/scan_chains.txt

# Bit-slice placement: the stage script, its procedures and settings, the
# sites that it fixed, and the reports of the bands and of the routed check
HANDOFF_COPIES += \
  sdm_tile_bitslice.tcl:$(HANDOFF_TILE_FLOW)/bitslice.tcl \
  sdm_tile_bitslice_procs.tcl:flow/common/bitslice.tcl \
  sdm_tile_settings.tcl:$(HANDOFF_TILE_FLOW)/settings.tcl \
  sdm_tile_bitslice_sites.txt:$(HANDOFF_TILE_BUILD)/bitslice_sites.txt \
  sdm_tile_bitslice_bands.rpt:$(HANDOFF_TILE_BUILD)/reports/bitslice_bands.rpt \
  sdm_tile_bitslice_check.rpt:$(HANDOFF_TILE_BUILD)/reports/check_bitslice_finish.rpt

HANDOFF_COPIES += $(HANDOFF_EXTRA_COPIES)

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	@cmp -s $$< $$@ || cp -p $$< $$@

HANDOFF_FILES += $(1)
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------
# Every session reads the handed-over netlist, SPEF and tile view, so that
# the SDC is written from, and checked on, exactly the files delivered.

# Source constraints of a level: the release ones unless a revision names
# its own, which alone are then passed to the sessions.
HANDOFF_TILE_SDC ?=
HANDOFF_TOP_SDC  ?=
handoff_source_sdc = $(or $(if $(filter sdm_tile,$(1)),$(HANDOFF_TILE_SDC),$(HANDOFF_TOP_SDC)),constraints/$(1).sdc)
handoff_sdc_env = $(if $(HANDOFF_TILE_SDC), TILE_SDC=$(HANDOFF_TILE_SDC))$(if $(HANDOFF_TOP_SDC), TOP_SDC=$(HANDOFF_TOP_SDC))

# Environment of a session: $(call handoff_env,LOWER_CORNER)
handoff_env = FLAT_DIR=$(HANDOFF_WORK) HANDOFF_WORK=$(HANDOFF_WORK) \
  TILE_NETLIST=$(HANDOFF_DIR)/sdm_tile.v TILE_SPEF=$(HANDOFF_DIR)/sdm_tile.spef \
  TOP_NETLIST=$(HANDOFF_DIR)/sdm_top.v TOP_SPEF=$(HANDOFF_DIR)/sdm_top.spef \
  TILE_VIEW=$(HANDOFF_DIR)/sdm_tile_$(1).lib$(handoff_sdc_env)

# Files a session of a level reads: $(call handoff_reads,LEVEL,LOWER_CORNER)
handoff_reads = $(call handoff_source_sdc,$(1)) scripts/flat_timing.tcl \
  $(if $(filter sdm_tile,$(1)),$(addprefix $(HANDOFF_DIR)/,sdm_tile.v sdm_tile.spef), \
  $(addprefix $(HANDOFF_DIR)/,sdm_top.v sdm_top.spef sdm_tile_$(2).lib))

# One session: $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = mkdir -p $(dir $(2)) && $(3) /usr/bin/time -f "wall %e s peak %M KB" \
  $(HANDOFF_TIMER) $(1) > $(2) 2>&1 || { grep -E "^FAIL" $(2); exit 1; }

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------
# One file per level, mode and corner, since the port budgets' reference
# arrival moves with the corner (scripts/write_handoff_sdc.tcl).

define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc: scripts/write_handoff_sdc.tcl \
    $(call handoff_reads,$(1),$(call handoff_lower,$(3)))
	@echo "hand-off SDC: $(1) $(2) $(3)"
	@$(call handoff_session,scripts/write_handoff_sdc.tcl,$(HANDOFF_WORK)/logs/write_$(1)_$(2)_$(3).log,\
	  $(call handoff_env,$(call handoff_lower,$(3))) HANDOFF_LEVEL=$(1) SIGNOFF_MODE=$(2) \
	  TIMING_CORNER=$(3) HANDOFF_SDC=$$@)
	@tail -1 $(HANDOFF_WORK)/logs/write_$(1)_$(2)_$(3).log

HANDOFF_FILES += $(1)_$(2)_$(call handoff_lower,$(3)).sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# -----------------------------------------------------------------------------
# Faithfulness check
# -----------------------------------------------------------------------------
# For each level, mode and corner, one session on the source constraints
# and one on the written SDC; the comparison fails on any difference.

HANDOFF_CHECK := $(HANDOFF_WORK)/check

define handoff_check_pair
$(HANDOFF_CHECK)/source/$(1)/$(2)_$(3)/check.rpt: scripts/check_handoff_sdc.tcl \
    $(call handoff_reads,$(1),$(call handoff_lower,$(3)))
	@echo "hand-off check: $(1) $(2) $(3) source"
	@$(call handoff_session,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECK)/source/$(1)/$(2)_$(3)/session.log,\
	  $(call handoff_env,$(call handoff_lower,$(3))) HANDOFF_LEVEL=$(1) SIGNOFF_MODE=$(2) \
	  TIMING_CORNER=$(3) HANDOFF_CONSTRAINTS=source HANDOFF_REPORT=$$@)

$(HANDOFF_CHECK)/handoff/$(1)/$(2)_$(3)/check.rpt: scripts/check_handoff_sdc.tcl \
    $(HANDOFF_DIR)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc \
    $(call handoff_reads,$(1),$(call handoff_lower,$(3)))
	@echo "hand-off check: $(1) $(2) $(3) hand-off SDC"
	@$(call handoff_session,scripts/check_handoff_sdc.tcl,$(HANDOFF_CHECK)/handoff/$(1)/$(2)_$(3)/session.log,\
	  $(call handoff_env,$(call handoff_lower,$(3))) HANDOFF_LEVEL=$(1) SIGNOFF_MODE=$(2) \
	  TIMING_CORNER=$(3) HANDOFF_CONSTRAINTS=handoff \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc HANDOFF_REPORT=$$@)

HANDOFF_CHECK_REPORTS += $(HANDOFF_CHECK)/source/$(1)/$(2)_$(3)/check.rpt \
                         $(HANDOFF_CHECK)/handoff/$(1)/$(2)_$(3)/check.rpt
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_pair,$(level),$(mode),$(corner))))))

# The comparison's table is handed over with the views
$(HANDOFF_DIR)/handoff_check.rpt: scripts/check_handoff_sdc.tcl $(HANDOFF_CHECK_REPORTS)
	HANDOFF_STEP=compare HANDOFF_SOURCE_ROOT=$(HANDOFF_CHECK)/source \
	  HANDOFF_VIEW_ROOT=$(HANDOFF_CHECK)/handoff HANDOFF_CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_CHECK_REPORT=$@ $(HANDOFF_TCLSH) scripts/check_handoff_sdc.tcl

HANDOFF_FILES += handoff_check.rpt

# The check on wrong views: the FF SDC in an SS session, and one input
# budget moved by 10 ps; each must be refused
.PHONY: handoff-check-bad-views
handoff-check-bad-views: $(HANDOFF_DIR)/handoff_check.rpt
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TIMER="$(HANDOFF_TIMER)" \
	  HANDOFF_TCLSH=$(HANDOFF_TCLSH) tests/run_handoff_check.sh

# -----------------------------------------------------------------------------
# Folder
# -----------------------------------------------------------------------------
# The level targets come first and the folder after them in a make of its
# own, so that every copy sees the views that they have just written.

$(HANDOFF_DIR)/manifest.txt: FORCE scripts/write_manifest.tcl $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	$(HANDOFF_TCLSH) scripts/write_manifest.tcl $(HANDOFF_DIR) $@ $(HANDOFF_FILES)

.PHONY: handoff handoff-folder
handoff: sdm_tile-handoff sdm_top-handoff
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-folder
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-bad-views

handoff-folder: $(HANDOFF_DIR)/manifest.txt
