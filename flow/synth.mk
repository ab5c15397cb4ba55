# -----------------------------------------------------------------------------
# synth.mk : synthesis of sdm_tile and sdm_top at SS
# -----------------------------------------------------------------------------

# Kit views
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR  := $(ASAP7_DIR)/lef

# Slow-corner cell libraries, LVT first
# The first Vt read gives the flops and tie cells. RVT is left out, since
# only hold repair in the layout may want it.
SS_LIB_NAMES   := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                  SIMPLE_%_SS_nldm_211120.lib.gz
SS_LIBS        := $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SS_LIB_NAMES))))
SYNTH_LEFS     := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_RC       := $(ASAP7_DIR)/setRC.tcl

# SRAM view, typical only, in ns: read after the cell libraries
SRAM_LIB       := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Cells barred from synthesis
# The platform's *x1p* and *xp* cells; scan flops and clock gates, which the
# layout and the RTL place; DFFHQx4 and DFFLQx4, which have no scan twin for
# the layout's swap; SLVT flops, since registers stay LVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_SL

# Ties and port buffers in LVT
SYNTH_TIE_HIGH    := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW     := TIELOx1_ASAP7_75t_L L
SYNTH_PORT_BUFFER := BUFx2_ASAP7_75t_L

# Settings that shape a netlist, for the content stamps
SYNTH_SETTINGS  = $(SYNTH_VERSION) | $(SS_LIBS) | $(SYNTH_LEFS) | $(SYNTH_RC) | \
                  $(SYNTH_DONT_USE) | $(SYNTH_TIE_HIGH) | $(SYNTH_TIE_LOW) | \
                  $(SYNTH_PORT_BUFFER) | $(SYNTH_EFFORT)

# RTL file lists, from the design descriptions
TILE_DESIGN    := designs/sdm_tile.json
TOP_DESIGN     := design.json
TILE_FILES     := $(if $(wildcard $(TILE_DESIGN)),$(shell jq -r '.files[]' $(TILE_DESIGN)))
TOP_FILES      := $(if $(wildcard $(TOP_DESIGN)),$(shell jq -r '.files[]' $(TOP_DESIGN)))

# Tile timing view for the top, once the tile layout has written it
TILE_VIEW_LIB  ?= $(wildcard build/sdm_tile/views/sdm_tile_ss.lib)

TILE_SYNTH     := build/sdm_tile/synth
TOP_SYNTH      := build/sdm_top/synth

.PHONY: synth-tile synth-top synth-tile-widths synth-check-inputs

synth-tile: $(TILE_SYNTH)/sdm_tile.v
synth-top: $(TOP_SYNTH)/sdm_top.v

# Settings passed to the synthesis script
SYNTH_COMMON_ENV = SYNTH_THREADS='$(THREADS)' SYNTH_LIBS='$(SS_LIBS)' \
                   SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_RC='$(SYNTH_RC)' \
                   SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_TIE_HIGH='$(SYNTH_TIE_HIGH)' \
                   SYNTH_TIE_LOW='$(SYNTH_TIE_LOW)' SYNTH_PORT_BUFFER='$(SYNTH_PORT_BUFFER)' \
                   SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
                   SYNTH_RESETS=rst_n

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# Each stamp changes only when its inputs' content does, so a stage reruns
# on an edit and not on a new date.
synth-check-inputs: check-signoff-home

$(TILE_SYNTH)/inputs.stamp: synth-check-inputs
	@test -n "$(TILE_FILES)" || { echo "synth: no file list in $(TILE_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | $(TILE_FILES)" $(TILE_FILES) \
	  constraints/sdm_tile.sdc $(SYNTH_SCRIPT)

# The top's netlist and stages read the tile's views, which its layout
# writes once routed. Named as a file with a rule, and as an order-only
# prerequisite of the top's synthesis, they are made first also when the
# top is built without the tile's sign-off (the speed grade's chain needs
# release 1.0's layouts only). The content stamp is unchanged by it.
TILE_VIEW_FILE := build/sdm_tile/views/sdm_tile_ss.lib
$(TILE_VIEW_FILE): build/sdm_tile/finish.odb
	$(MAKE) --no-print-directory sdm_tile-views
	@test -s $@ || { echo "synth: sdm_tile-views wrote no $@"; exit 1; }

$(TOP_SYNTH)/inputs.stamp: synth-check-inputs | $(TILE_VIEW_FILE)
	@test -n "$(TOP_FILES)" || { echo "synth: no file list in $(TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | $(TOP_FILES) | $(TILE_VIEW_LIB)" \
	  $(TOP_FILES) $(TILE_VIEW_LIB) constraints/sdm_top.sdc $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
$(TILE_SYNTH)/sdm_tile.v: $(TILE_SYNTH)/inputs.stamp
	@rm -f $@
	@rm -rf $(TILE_SYNTH)/stages
	$(SYNTH_COMMON_ENV) SYNTH_TOP=sdm_tile SYNTH_OUT=$(TILE_SYNTH) \
	  SYNTH_FILES='$(TILE_FILES)' SYNTH_SDC=constraints/sdm_tile.sdc \
	  $(SYNTH_RUN) > $(TILE_SYNTH)/sdm_tile.log 2>&1 \
	  || { tail -n 30 $(TILE_SYNTH)/sdm_tile.log; exit 1; }
	@test -s $@
	@cat $(TILE_SYNTH)/sdm_tile.summary.txt

# -----------------------------------------------------------------------------
# Top, with sdm_tile as a black box
# -----------------------------------------------------------------------------
$(TOP_SYNTH)/sdm_top.v: $(TOP_SYNTH)/inputs.stamp
	@rm -f $@
	@rm -rf $(TOP_SYNTH)/stages
	$(SYNTH_COMMON_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(TOP_SYNTH) \
	  SYNTH_FILES='$(TOP_FILES)' SYNTH_SDC=constraints/sdm_top.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(TOP_SYNTH)/sdm_top.log 2>&1 \
	  || { tail -n 30 $(TOP_SYNTH)/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(TOP_SYNTH)/sdm_top.summary.txt

# -----------------------------------------------------------------------------
# METRIC_W trials
# -----------------------------------------------------------------------------
# Each accepted width other than the package's is synthesized from a copy
# of the tile RTL with only METRIC_W changed; rtl/sdm_pkg.sv is never edited.
WIDTH_TRIAL    := build/sdm_tile/width_trial
PACKAGE_WIDTH  := $(shell sed -n 's/.*localparam int METRIC_W *= *\([0-9]*\);.*/\1/p' rtl/sdm_pkg.sv)
TRIAL_WIDTHS   := $(filter-out $(PACKAGE_WIDTH),9 10 11 12)

# Stamps of the trials are kept, or make would take them for intermediates
.PRECIOUS: $(WIDTH_TRIAL)/w%/inputs.stamp

synth-tile-widths: $(foreach width,$(TRIAL_WIDTHS),$(WIDTH_TRIAL)/w$(width)/sdm_tile.v)

$(WIDTH_TRIAL)/w%/inputs.stamp: synth-check-inputs
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | $(TILE_FILES) | METRIC_W=$*" \
	  $(TILE_FILES) constraints/sdm_tile.sdc $(SYNTH_SCRIPT)

$(WIDTH_TRIAL)/w%/sdm_tile.v: $(WIDTH_TRIAL)/w%/inputs.stamp
	@rm -rf $(WIDTH_TRIAL)/w$*/rtl $(WIDTH_TRIAL)/w$*/stages
	@mkdir -p $(WIDTH_TRIAL)/w$*/rtl
	@cp $(TILE_FILES) $(WIDTH_TRIAL)/w$*/rtl/
	@sed -i 's/\(localparam int METRIC_W *= *\)[0-9]*;/\1$*;/' $(WIDTH_TRIAL)/w$*/rtl/sdm_pkg.sv
	@grep -q 'METRIC_W *= *$*;' $(WIDTH_TRIAL)/w$*/rtl/sdm_pkg.sv \
	  || { echo "synth: METRIC_W not set to $* in the trial copy"; exit 1; }
	$(SYNTH_COMMON_ENV) SYNTH_TOP=sdm_tile SYNTH_OUT=$(WIDTH_TRIAL)/w$* \
	  SYNTH_FILES='$(addprefix $(WIDTH_TRIAL)/w$*/rtl/,$(notdir $(TILE_FILES)))' \
	  SYNTH_SDC=constraints/sdm_tile.sdc \
	  $(SYNTH_RUN) > $(WIDTH_TRIAL)/w$*/sdm_tile.log 2>&1 \
	  || { tail -n 30 $(WIDTH_TRIAL)/w$*/sdm_tile.log; exit 1; }
	@test -s $@
	@cat $(WIDTH_TRIAL)/w$*/sdm_tile.summary.txt
