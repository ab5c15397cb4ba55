# -----------------------------------------------------------------------------
# xtalk.mk : the block's own crosstalk analysis (the architecture, section 12)
# -----------------------------------------------------------------------------
# Sign-off judges no crosstalk, so this is the project's own check. For each
# analysis (a tile alone, or a release's top flat with its eight tiles):
#   1. each level's layout extracted with its couplings, on sign-off's rules,
#      and each net's total held against sign-off's parasitics (agree.py);
#   2. in flat scope, a merged layout in which every tile instance carries
#      its routed wiring, extracted as one (design review DR-18), with the
#      difference from the per-level extraction;
#   3. the delay bound: couplings x2 late and x0 early (pass 0), then
#      refined by quiet nets and switching windows from pass 0's own timing
#      (pass 1), in func and shift, at SS and FF (design review DR-17);
#   4. the glitch check of every net against the receivers' noise margin;
#   5. a summary by level and net class.
# On released layouts the analysis is a report (design review DR-19): its
# summary fails only when a step cannot run or the agreement fails. On new
# layouts (XT_GATE_<analysis> = 1) a negative slack or a glitch over the
# margin fails it too.
#
# Every step follows content, not dates (scripts/stamp.sh).

XT_DIR      := build/xtalk
XT_PYTHON   ?= python3
XT_THREADS  ?= 3
XT_TIMER     = sta -no_init -no_splash -threads $(XT_THREADS) -exit
XT_EXTRACT   = openroad -no_init -no_splash -threads 2 -exit
XT_MODES    := func shift
XT_CORNERS  := SS FF
XT_SCRIPTS  := scripts/xtalk

XT_KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
XT_CELL_LEFS := $(XT_KIT_LEF)/asap7_tech_1x_201209.lef $(XT_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(XT_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(XT_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(XT_KIT_LEF)/asap7sc7p5t_28_SRAM_1x_220121a.lef $(XT_KIT_LEF)/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Levels and analyses
# -----------------------------------------------------------------------------
# A level is a routed layout with a sign-off run of the same name. A top
# level names the tile level whose abstract it reads.
XT_LEVELS ?= sdm_tile_eco1 sdm_top_eco1 sdm_tile_sg12 sdm_top_sg12_eco2 sdm_top_sg12_r2 \
             sdm_tile_sg12_r3 sdm_top_sg12_r3
XT_TILE_OF_sdm_top_eco1      := sdm_tile_eco1
XT_TILE_OF_sdm_top_sg12_eco2 := sdm_tile_sg12
XT_TILE_OF_sdm_top_sg12_r2   := sdm_tile_sg12

xt_design = $(if $(findstring sdm_tile,$(1)),sdm_tile,sdm_top)
xt_def    = build/$(1)/final/$(call xt_design,$(1)).def
xt_netlist = build/$(1)/final/$(call xt_design,$(1)).v
xt_lefs   = $(XT_CELL_LEFS) $(if $(XT_TILE_OF_$(1)),build/$(XT_TILE_OF_$(1))/views/sdm_tile.lef)

# Analyses: scope, levels, constraints and whether a miss fails the make.
# Release 1.1, 1.3 and 1.4 are reports (design review DR-19).
XT_RELEASED ?= tile_eco1 tile_sg12 rel11 rel13 rel14
XT_NEW      ?= tile_r3 rel15
XT_ANALYSES := $(XT_RELEASED) $(XT_NEW)

XT_SCOPE_tile_eco1    := tile
XT_TILE_tile_eco1     := sdm_tile_eco1
XT_TILE_SDC_tile_eco1 := constraints/sdm_tile.sdc
XT_GATE_tile_eco1     := 0

XT_SCOPE_tile_sg12    := tile
XT_TILE_tile_sg12     := sdm_tile_sg12
XT_TILE_SDC_tile_sg12 := constraints/sdm_tile_sg12.sdc
XT_GATE_tile_sg12     := 0

XT_SCOPE_rel11        := flat
XT_TILE_rel11         := sdm_tile_eco1
XT_TOP_rel11          := sdm_top_eco1
XT_TILE_SDC_rel11     := constraints/sdm_tile.sdc
XT_TOP_SDC_rel11      := constraints/sdm_top.sdc
XT_GATE_rel11         := 0

XT_SCOPE_rel13        := flat
XT_TILE_rel13         := sdm_tile_sg12
XT_TOP_rel13          := sdm_top_sg12_eco2
XT_TILE_SDC_rel13     := constraints/sdm_tile_sg12.sdc
XT_TOP_SDC_rel13      := constraints/sdm_top_sg12.sdc
XT_GATE_rel13         := 0

XT_SCOPE_rel14        := flat
XT_TILE_rel14         := sdm_tile_sg12
XT_TOP_rel14          := sdm_top_sg12_r2
XT_TILE_SDC_rel14     := constraints/sdm_tile_sg12.sdc
XT_TOP_SDC_rel14      := constraints/sdm_top_sg12.sdc
XT_GATE_rel14         := 0

# The new layouts of release 1.5 are gated. Their levels join XT_LEVELS
# with the release (flow/r3.mk).
XT_SCOPE_tile_r3      := tile
XT_TILE_tile_r3       := sdm_tile_sg12_r3
XT_TILE_SDC_tile_r3   := constraints/sdm_tile_sg12.sdc
XT_GATE_tile_r3       := 1

# Release 1.5's top, flat with its tiles: sdm_tile_sg12_r3 where the tile
# is laid out anew (XT_R3_TILE), sdm_tile_sg12 until then.
XT_R3_TILE            ?= sdm_tile_sg12_r3
XT_TILE_OF_sdm_top_sg12_r3 := $(XT_R3_TILE)
XT_SCOPE_rel15        := flat
XT_TILE_rel15         := $(XT_R3_TILE)
XT_TOP_rel15          := sdm_top_sg12_r3
XT_TILE_SDC_rel15     := constraints/sdm_tile_sg12.sdc
XT_TOP_SDC_rel15      := constraints/sdm_top_sg12.sdc
XT_GATE_rel15         := 1

# -----------------------------------------------------------------------------
# 1. Extraction of each level and its agreement with sign-off
# -----------------------------------------------------------------------------

define xt_level
$(XT_DIR)/stamps/levels/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ $(call xt_def,$(1)) $(call xt_lefs,$(1)) $(XT_SCRIPTS)/extract.tcl

$(XT_DIR)/levels/$(1)/$(1).spef: $(XT_DIR)/stamps/levels/$(1).stamp
	@mkdir -p $$(dir $$@)
	@echo "xtalk: extract $(1)"
	@XTALK_LEFS="$(call xt_lefs,$(1))" XTALK_DEF=$(call xt_def,$(1)) XTALK_SPEF=$$@.part \
	  $$(XT_EXTRACT) $(XT_SCRIPTS)/extract.tcl > $$(dir $$@)extract.log 2>&1 \
	  || { tail -5 $$(dir $$@)extract.log; exit 1; }
	@mv -f $$@.part $$@

$(XT_DIR)/stamps/levels/$(1).agree.stamp: FORCE $(XT_DIR)/levels/$(1)/$(1).spef
	@scripts/stamp.sh $$@ $(XT_DIR)/levels/$(1)/$(1).spef build/signoff/$(1)/parasitics/SS.spef \
	  $(XT_SCRIPTS)/agree.py $(XT_SCRIPTS)/spef.py

$(XT_DIR)/levels/$(1)/agree.rpt: $(XT_DIR)/stamps/levels/$(1).agree.stamp
	@echo "xtalk: agreement $(1)"
	@rm -f $$@
	@$(XT_PYTHON) $(XT_SCRIPTS)/agree.py $(XT_DIR)/levels/$(1)/$(1).spef build/signoff/$(1)/parasitics/SS.spef \
	  --report $$@.part > $$(dir $$@)agree.log 2>&1 || { tail -5 $$(dir $$@)agree.log; rm -f $$@.part; exit 1; }
	@mv -f $$@.part $$@
endef
$(foreach level,$(XT_LEVELS),$(eval $(call xt_level,$(level))))

# -----------------------------------------------------------------------------
# 2. Merged layout of a top (flat scope)
# -----------------------------------------------------------------------------

define xt_merged
$(XT_DIR)/stamps/$(1)/merged.stamp: FORCE
	@scripts/stamp.sh $$@ $(call xt_def,$(XT_TOP_$(1))) $(call xt_def,$(XT_TILE_$(1))) $(XT_CELL_LEFS) \
	  $(XT_SCRIPTS)/merge_def.py $(XT_SCRIPTS)/extract.tcl

$(XT_DIR)/$(1)/merged/merged.spef: $(XT_DIR)/stamps/$(1)/merged.stamp
	@mkdir -p $$(dir $$@)
	@echo "xtalk: merged layout $(1)"
	@$(XT_PYTHON) $(XT_SCRIPTS)/merge_def.py --top $(call xt_def,$(XT_TOP_$(1))) \
	  --tile $(call xt_def,$(XT_TILE_$(1))) --out $$(dir $$@)merged.def > $$(dir $$@)merge.log 2>&1 \
	  || { tail -5 $$(dir $$@)merge.log; exit 1; }
	@XTALK_LEFS="$(XT_CELL_LEFS)" XTALK_DEF=$$(dir $$@)merged.def XTALK_SPEF=$$@.part \
	  $$(XT_EXTRACT) $(XT_SCRIPTS)/extract.tcl > $$(dir $$@)extract.log 2>&1 \
	  || { tail -5 $$(dir $$@)extract.log; exit 1; }
	@mv -f $$@.part $$@

$(XT_DIR)/$(1)/merged/level_diff.txt: $(XT_DIR)/$(1)/merged/merged.spef $(XT_SCRIPTS)/level_diff.py \
    $(XT_DIR)/levels/$(XT_TOP_$(1))/$(XT_TOP_$(1)).spef $(XT_DIR)/levels/$(XT_TILE_$(1))/$(XT_TILE_$(1)).spef
	@echo "xtalk: level difference $(1)"
	@$(XT_PYTHON) $(XT_SCRIPTS)/level_diff.py --merged $(XT_DIR)/$(1)/merged/merged.spef \
	  --top-spef $(XT_DIR)/levels/$(XT_TOP_$(1))/$(XT_TOP_$(1)).spef \
	  --tile-spef $(XT_DIR)/levels/$(XT_TILE_$(1))/$(XT_TILE_$(1)).spef \
	  --top-def $(call xt_def,$(XT_TOP_$(1))) --tile-def $(call xt_def,$(XT_TILE_$(1))) \
	  --out $(XT_DIR)/$(1)/merged/level_diff > $(XT_DIR)/$(1)/merged/level_diff.log 2>&1 \
	  || { tail -5 $(XT_DIR)/$(1)/merged/level_diff.log; exit 1; }
	@test -s $$@
endef

# The SPEF that the bound reads: the tile's own, or the merged layout's
xt_spef = $(if $(filter flat,$(XT_SCOPE_$(1))),$(XT_DIR)/$(1)/merged/merged.spef,$(XT_DIR)/levels/$(XT_TILE_$(1))/$(XT_TILE_$(1)).spef)

# Agreement reports that an analysis rests on
xt_agree = $(XT_DIR)/levels/$(XT_TILE_$(1))/agree.rpt $(if $(XT_TOP_$(1)),$(XT_DIR)/levels/$(XT_TOP_$(1))/agree.rpt)

# Environment of a bound session: $(call xt_env,ANALYSIS,MODE,CORNER,PASS)
xt_env = XT_SCOPE=$(XT_SCOPE_$(1)) SIGNOFF_MODE=$(2) XT_CORNER=$(3) \
  XT_WORK=$(XT_DIR)/$(1)/$(4)/$(2)_$(3) TILE_NETLIST=$(call xt_netlist,$(XT_TILE_$(1))) \
  TILE_SDC=$(XT_TILE_SDC_$(1)) $(if $(XT_TOP_$(1)),TOP_NETLIST=$(call xt_netlist,$(XT_TOP_$(1))) TOP_SDC=$(XT_TOP_SDC_$(1)))

# Liberty that the glitch check reads: the kit's libraries of the corner
# in every flavour the netlists use, and the SRAM's view in flat scope.
# $(call xt_libs,CORNER,SCOPE)
XT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
xt_libs = $(foreach flavour,LVT SLVT RVT,$(foreach group,AO OA SIMPLE,$(XT_NLDM)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_211120.lib.gz) \
  $(XT_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz $(XT_NLDM)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) \
  $(if $(filter flat,$(2)),$(XT_NLDM)/fakeregfile_128x64.lib)

# -----------------------------------------------------------------------------
# 3. and 4. Bound, refinement and glitch of one analysis
# -----------------------------------------------------------------------------
# A bound session exits 1 when a slack fails and 2 when it cannot run; pass 0
# is expected to fail slack, so only 2 stops the make there. Its driver table
# feeds the refinement.

define xt_session
$(XT_DIR)/$(1)/pass0/$(2)_$(3)/done: $(XT_DIR)/$(1)/pass0/sets.txt $(XT_SCRIPTS)/bound.tcl scripts/flat_timing.tcl
	@mkdir -p $$(dir $$@)
	@echo "xtalk: $(1) pass 0 $(2) $(3)"
	@rm -f $$@
	@$(call xt_env,$(1),$(2),$(3),pass0) XT_LATE=$(XT_DIR)/$(1)/pass0/late.spef XT_EARLY=$(XT_DIR)/$(1)/pass0/early.spef \
	  $$(XT_TIMER) $(XT_SCRIPTS)/bound.tcl > $$(dir $$@)session.log 2>&1; \
	  status=$$$$?; if [ $$$$status -ge 2 ]; then grep -E "^FAIL" $$(dir $$@)session.log; exit 1; fi
	@test -s $$(dir $$@)drivers.tsv
	@touch $$@

$(XT_DIR)/$(1)/pass1/$(2)_$(3)/sets.txt: $(XT_DIR)/$(1)/pass0/$(2)_$(3)/done $(XT_SCRIPTS)/refine.py
	@mkdir -p $$(dir $$@)
	@echo "xtalk: $(1) refine $(2) $(3)"
	@cd $(XT_SCRIPTS) && $(XT_PYTHON) refine.py --spef $(CURDIR)/$(call xt_spef,$(1)) \
	  --drivers $(CURDIR)/$(XT_DIR)/$(1)/pass0/$(2)_$(3)/drivers.tsv --sdc $(CURDIR)/$(XT_DIR)/$(1)/pass0/$(2)_$(3)/effective.sdc \
	  --late $(CURDIR)/$(XT_DIR)/$(1)/pass1/$(2)_$(3)/late.spef --early $(CURDIR)/$(XT_DIR)/$(1)/pass1/$(2)_$(3)/early.spef \
	  --dropped $(CURDIR)/$(XT_DIR)/$(1)/pass1/$(2)_$(3)/dropped.tsv.gz --mode $(2) --summary $(CURDIR)/$$@.part > /dev/null
	@mv -f $$@.part $$@

$(XT_DIR)/$(1)/pass1/$(2)_$(3)/done: $(XT_DIR)/$(1)/pass1/$(2)_$(3)/sets.txt $(XT_SCRIPTS)/bound.tcl
	@echo "xtalk: $(1) pass 1 $(2) $(3)"
	@rm -f $$@
	@$(call xt_env,$(1),$(2),$(3),pass1) XT_LATE=$(XT_DIR)/$(1)/pass1/$(2)_$(3)/late.spef \
	  XT_EARLY=$(XT_DIR)/$(1)/pass1/$(2)_$(3)/early.spef \
	  $$(XT_TIMER) $(XT_SCRIPTS)/bound.tcl > $$(dir $$@)session.log 2>&1; \
	  status=$$$$?; if [ $$$$status -ge 2 ]; then grep -E "^FAIL" $$(dir $$@)session.log; exit 1; fi
	@test -s $$(dir $$@)drivers.tsv
	@touch $$@

$(XT_DIR)/$(1)/pass1/$(2)_$(3)/nets.tsv: $(XT_DIR)/$(1)/pass1/$(2)_$(3)/done $(XT_SCRIPTS)/classes.py
	@cd $(XT_SCRIPTS) && $(XT_PYTHON) classes.py --spef $(CURDIR)/$(call xt_spef,$(1)) --scope $(XT_SCOPE_$(1)) \
	  --drivers $(CURDIR)/$(XT_DIR)/$(1)/pass1/$(2)_$(3)/drivers.tsv --out $(CURDIR)/$$@ > $(CURDIR)/$$(dir $$@)classes.txt

$(XT_DIR)/$(1)/pass1/$(2)_$(3)/glitch.done: $(XT_DIR)/$(1)/pass1/$(2)_$(3)/nets.tsv $(XT_SCRIPTS)/glitch.py \
    $(XT_SCRIPTS)/liberty.py $(XT_SCRIPTS)/margins.tsv
	@echo "xtalk: $(1) glitch $(2) $(3)"
	@rm -f $$@ $$(dir $$@)glitch.rpt
	@$(XT_PYTHON) $(XT_SCRIPTS)/glitch.py --spef $(call xt_spef,$(1)) --nets $$(dir $$@)nets.tsv \
	  --margins $(XT_SCRIPTS)/margins.tsv --corner $(3) $$(addprefix --liberty ,$$(call xt_libs,$(3),$(XT_SCOPE_$(1)))) \
	  --periods $$$$(awk '/^create_clock/ { for (i = 1; i <= NF; i++) { if ($$$$i == "-name") n = $$$$(i+1); if ($$$$i == "-period") p = $$$$(i+1) } \
	    printf "%s%s=%s", sep, n, p; sep = "," }' $$(dir $$@)effective.sdc) \
	  --out $$(dir $$@)glitch > $$(dir $$@)glitch.log 2>&1; \
	  test -s $$(dir $$@)glitch.rpt || { tail -5 $$(dir $$@)glitch.log; exit 1; }
	@head -1 $$(dir $$@)glitch.rpt
	@touch $$@

XT_RESULTS_$(1) += $(XT_DIR)/$(1)/pass1/$(2)_$(3)/done $(XT_DIR)/$(1)/pass1/$(2)_$(3)/glitch.done
endef

define xt_analysis
$(if $(filter flat,$(XT_SCOPE_$(1))),$(eval $(call xt_merged,$(1))))

$(XT_DIR)/stamps/$(1)/sets.stamp: FORCE $(call xt_spef,$(1))
	@scripts/stamp.sh $$@ $(call xt_spef,$(1)) $(XT_SCRIPTS)/refine.py $(XT_SCRIPTS)/spef.py

$(XT_DIR)/$(1)/pass0/sets.txt: $(XT_DIR)/stamps/$(1)/sets.stamp
	@mkdir -p $$(dir $$@)
	@echo "xtalk: $(1) unrefined sets"
	@cd $(XT_SCRIPTS) && $(XT_PYTHON) refine.py --spef $(CURDIR)/$(call xt_spef,$(1)) \
	  --late $(CURDIR)/$(XT_DIR)/$(1)/pass0/late.spef --early $(CURDIR)/$(XT_DIR)/$(1)/pass0/early.spef \
	  --summary $(CURDIR)/$$@.part > /dev/null
	@mv -f $$@.part $$@

$(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),$(eval $(call xt_session,$(1),$(mode),$(corner)))))

.PHONY: xtalk-$(1)
xtalk-$(1): $(call xt_agree,$(1)) $(if $(filter flat,$(XT_SCOPE_$(1))),$(XT_DIR)/$(1)/merged/level_diff.txt) $$(XT_RESULTS_$(1))
	@$(XT_PYTHON) $(XT_SCRIPTS)/summary.py --analysis $(1) --dir $(XT_DIR)/$(1) --gate $(XT_GATE_$(1)) \
	  --modes "$(XT_MODES)" --corners "$(XT_CORNERS)" --agree "$(call xt_agree,$(1))" \
	  --out $(XT_DIR)/$(1)/summary.txt
endef
$(foreach analysis,$(XT_ANALYSES),$(eval $(call xt_analysis,$(analysis))))

# -----------------------------------------------------------------------------
# Entry points
# -----------------------------------------------------------------------------
# xtalk-released: every current release, as reports. Analyses run one
# after the other unless make gets -j; each timer session takes XT_THREADS.

.PHONY: xtalk-released
xtalk-released: $(addprefix xtalk-,$(XT_RELEASED))

# -----------------------------------------------------------------------------
# Cases that the analysis must refuse (make ci)
# -----------------------------------------------------------------------------
# The bound: a planted coupling on a data path and one whose victim is a
# capture clock each fail, a small coupling passes. Extraction, agreement
# and merge on small hand-written layouts: a total that disagrees with
# sign-off's, a missing or garbled parasitics line, and a layout without
# merged tiles each fail.
XT_TESTS := tests/run_xtalk_bound_check.sh tests/run_xtalk_levels_ci.sh tests/run_glitch_check.sh

# The same extraction, agreement and merge cases on release 1.4's routed
# layouts and sign-off parasitics, which CI does not build: a total that
# disagrees with sign-off's, a missing or garbled parasitics line, and a
# layout without merged tiles each fail.
.PHONY: test-xtalk-layouts
test-xtalk-layouts:
	tests/run_xtalk_levels_check.sh

.PHONY: test-xtalk
test-xtalk: check-signoff-home
	@for test in $(XT_TESTS); do PYTHON=$(XT_PYTHON) $$test || exit 1; done
