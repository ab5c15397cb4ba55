# -----------------------------------------------------------------------------
# flat.mk : flat timing and clock reports across both levels
# -----------------------------------------------------------------------------
# Each session is one timer run at one corner. The default is one session
# at a time with FLAT_THREADS threads; with make -j N, set FLAT_THREADS to
# 4 / N so that the 4-thread limit holds.

FLAT_DIR        := build/flat
FLAT_THREADS    ?= 4
FLAT_TIMER       = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_TCLSH      ?= tclsh

FLAT_SCOPES     := flat sdm_top sdm_tile
FLAT_PARASITICS := flow signoff
FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF
CLOCK_CORNERS   := SS TT FF

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Both sets are copied once, so that every session reads the same layout
# while a level is rebuilt or signed off again. Each copy and each session
# follows content, not dates (scripts/stamp.sh): a copy is redone when its
# source's content changes, and then takes the time of copying, so that
# every session that reads it is redone, even where the source was
# rewritten while a session ran. A touched but unchanged file redoes
# nothing.

# The layouts and sign-off runs come from release 1.0's folders unless a
# revision names its own (flow/eco1.mk).
FLAT_TILE_BUILD   ?= build/sdm_tile
FLAT_TOP_BUILD    ?= build/sdm_top
FLAT_SIGNOFF_TILE ?= sdm_tile
FLAT_SIGNOFF_TOP  ?= sdm_top

# The sessions read the release constraints unless a revision names its
# own (flow/sg12_checks.mk); only a named file is passed to them.
FLAT_TOP_SDC  ?=
FLAT_TILE_SDC ?=
flat_sdcs = $(or $(FLAT_TOP_SDC),constraints/sdm_top.sdc) $(or $(FLAT_TILE_SDC),constraints/sdm_tile.sdc)
flat_sdc_env = $(if $(FLAT_TOP_SDC), TOP_SDC=$(FLAT_TOP_SDC))$(if $(FLAT_TILE_SDC), TILE_SDC=$(FLAT_TILE_SDC))

FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_STAMPS := $(FLAT_DIR)/stamps
FLAT_COPIES := sdm_top.v:$(FLAT_TOP_BUILD)/final/sdm_top.v \
               sdm_top.spef:$(FLAT_TOP_BUILD)/final/sdm_top.spef \
               sdm_tile.v:$(FLAT_TILE_BUILD)/final/sdm_tile.v \
               sdm_tile.spef:$(FLAT_TILE_BUILD)/final/sdm_tile.spef \
               sdm_tile_ss.lib:$(FLAT_TILE_BUILD)/views/sdm_tile_ss.lib \
               sdm_tile_tt.lib:$(FLAT_TILE_BUILD)/views/sdm_tile_tt.lib \
               sdm_tile_ff.lib:$(FLAT_TILE_BUILD)/views/sdm_tile_ff.lib

# One copy and its stamp: $(call flat_copy,COPY,SOURCE,STAMP)
# The copy goes through a temporary file, so that an interrupted copy
# leaves no file dated after its stamp.
define flat_copy
$(3): FORCE $(2)
	@scripts/stamp.sh $$@ $(2)

$(1): $(3)
	@mkdir -p $$(dir $$@)
	cp $(2) $$@.part
	mv -f $$@.part $$@
endef
$(foreach entry,$(FLAT_COPIES),$(eval $(call flat_copy,$(FLAT_INPUTS)/$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(FLAT_STAMPS)/inputs/$(word 1,$(subst :, ,$(entry))).stamp)))

# Sign-off's netlists, SPEF and figures of each level, as sign-off wrote them
FLAT_SIGNOFF   := $(FLAT_INPUTS)/signoff
SIGNOFF_FILES  := layout/final.v report.json $(foreach corner,SS TT FF,parasitics/$(corner).spef)
SIGNOFF_COPIES := $(foreach level,sdm_top sdm_tile,$(addprefix $(level)/,$(SIGNOFF_FILES)))
flat_signoff_run = $(if $(filter sdm_top,$(1)),$(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_TILE))

$(foreach level,sdm_top sdm_tile,$(foreach file,$(SIGNOFF_FILES),$(eval $(call flat_copy,$(FLAT_SIGNOFF)/$(level)/$(file),build/signoff/$(call flat_signoff_run,$(level))/$(file),$(FLAT_STAMPS)/signoff/$(level)/$(file).stamp))))

flat_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Environment of a session: $(call flat_env,PARASITICS,SCOPE,CORNER)
flat_env = TIMING_PARASITICS=$(1) TIMING_SCOPE=$(2) TIMING_CORNER=$(3) FLAT_DIR=$(FLAT_DIR) \
  $(if $(filter flow,$(1)),TOP_NETLIST=$(FLAT_INPUTS)/sdm_top.v TOP_SPEF=$(FLAT_INPUTS)/sdm_top.spef \
  TILE_NETLIST=$(FLAT_INPUTS)/sdm_tile.v TILE_SPEF=$(FLAT_INPUTS)/sdm_tile.spef, \
  TOP_NETLIST=$(FLAT_SIGNOFF)/sdm_top/layout/final.v TOP_SPEF=$(FLAT_SIGNOFF)/sdm_top/parasitics/$(3).spef \
  TILE_NETLIST=$(FLAT_SIGNOFF)/sdm_tile/layout/final.v TILE_SPEF=$(FLAT_SIGNOFF)/sdm_tile/parasitics/$(3).spef) \
  TILE_VIEW=$(FLAT_INPUTS)/sdm_tile_$(call flat_lower,$(3)).lib$(flat_sdc_env)

# Files a session reads: $(call flat_deps,PARASITICS,CORNER)
flat_deps = $(flat_sdcs) \
  $(addprefix $(FLAT_INPUTS)/,sdm_tile_ss.lib sdm_tile_tt.lib sdm_tile_ff.lib) \
  $(if $(filter flow,$(1)),$(addprefix $(FLAT_INPUTS)/,sdm_top.v sdm_top.spef sdm_tile.v sdm_tile.spef), \
  $(foreach level,sdm_top sdm_tile,$(FLAT_SIGNOFF)/$(level)/layout/final.v $(FLAT_SIGNOFF)/$(level)/parasitics/$(2).spef))

# Stamp of a session: $(call flat_session_stamp,STAMP,SETTINGS,FILES)
# Over the files that the session reads and its settings; the thread
# count is left out, since it changes no result.
define flat_session_stamp
$(1): FORCE $(3)
	@scripts/stamp.sh $$@ --text "$(2)" $(3)
endef

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Every scope, mode and corner on both parasitics sets; the summary then
# sets them beside sign-off's hierarchical figures and fails on any
# missing or failed session and any negative flat slack.

define flat_timing_session
$(call flat_session_stamp,$(FLAT_STAMPS)/timing/$(1)/$(2)/$(3)_$(4).stamp,$(call flat_env,$(1),$(2),$(4)) SIGNOFF_MODE=$(3),scripts/flat_timing.tcl $(call flat_deps,$(1),$(4)))

$(FLAT_DIR)/timing/$(1)/$(2)/$(3)_$(4)/timing.rpt: $(FLAT_STAMPS)/timing/$(1)/$(2)/$(3)_$(4).stamp
	@mkdir -p $$(dir $$@)
	@echo "flat timing: $(1) $(2) $(3) $(4)"
	@$(call flat_env,$(1),$(2),$(4)) SIGNOFF_MODE=$(3) /usr/bin/time -f "wall %e s peak %M KB" \
	  $$(FLAT_TIMER) scripts/flat_timing.tcl > $$(dir $$@)session.log 2>&1 \
	  || { grep -E "^FAIL" $$(dir $$@)session.log; exit 1; }
	@tail -2 $$(dir $$@)session.log

FLAT_TIMING_REPORTS += $(FLAT_DIR)/timing/$(1)/$(2)/$(3)_$(4)/timing.rpt
endef
$(foreach parasitics,$(FLAT_PARASITICS),$(foreach scope,$(FLAT_SCOPES),$(foreach mode,$(FLAT_MODES),\
  $(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_session,$(parasitics),$(scope),$(mode),$(corner)))))))

.PHONY: flat-timing
flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(addprefix $(FLAT_SIGNOFF)/,$(SIGNOFF_COPIES)) $(FLAT_TIMING_REPORTS) \
	  || echo "flat timing: a session failed"
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_DIR=$(FLAT_SIGNOFF) FLAT_STEP=summary $(FLAT_TCLSH) scripts/flat_timing.tcl

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------
# Each level alone and flat, at SS, TT and FF, on both parasitics sets.

define clock_report_session
$(call flat_session_stamp,$(FLAT_STAMPS)/clocks/$(1)/$(2)/$(3).stamp,$(call flat_env,$(1),$(2),$(3)),scripts/clock_report.tcl scripts/flat_timing.tcl $(call flat_deps,$(1),$(3)))

$(FLAT_DIR)/clocks/$(1)/$(2)/$(3)/clocks.rpt: $(FLAT_STAMPS)/clocks/$(1)/$(2)/$(3).stamp
	@mkdir -p $$(dir $$@)
	@echo "clock report: $(1) $(2) $(3)"
	@$(call flat_env,$(1),$(2),$(3)) /usr/bin/time -f "wall %e s peak %M KB" \
	  $$(FLAT_TIMER) scripts/clock_report.tcl > $$(dir $$@)session.log 2>&1 \
	  || { grep -E "^FAIL" $$(dir $$@)session.log; exit 1; }
	@tail -2 $$(dir $$@)session.log

CLOCK_REPORTS += $(FLAT_DIR)/clocks/$(1)/$(2)/$(3)/clocks.rpt
endef
$(foreach parasitics,$(FLAT_PARASITICS),$(foreach scope,$(FLAT_SCOPES),$(foreach corner,$(CLOCK_CORNERS),\
  $(eval $(call clock_report_session,$(parasitics),$(scope),$(corner))))))

.PHONY: clock-report
clock-report:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(addprefix $(FLAT_SIGNOFF)/,$(SIGNOFF_COPIES)) $(CLOCK_REPORTS) \
	  || echo "clock report: a session failed"
	FLAT_DIR=$(FLAT_DIR) SIGNOFF_DIR=$(FLAT_SIGNOFF) CLOCK_STEP=summary $(FLAT_TCLSH) scripts/clock_report.tcl
