# -----------------------------------------------------------------------------
# sg12.mk : the 1.2 GHz speed grade, sdm_tile_sg12 and sdm_top_sg12
# -----------------------------------------------------------------------------
# The speed grade implements release 1.1's function (ECO 1's patched copy in
# build/eco1/src) anew at clk_core = 833.333 ps, as a drop-in for release
# 1.1. Its levels have their own scripts (flow/sdm_tile_sg12,
# flow/sdm_top_sg12), constraints and build folders; the layout stages come
# from flow/layout.mk. Release 1.0's and 1.1's files are not read or written
# here, but for the release tile's LEF abstract that the drop-in check
# compares with.

SG12_TILE        := build/sdm_tile_sg12
SG12_TOP         := build/sdm_top_sg12
SG12_TILE_DESIGN := designs/sdm_tile_sg12.json
SG12_TOP_DESIGN  := designs/sdm_top_sg12.json
SG12_TILE_FILES   = $(if $(wildcard $(SG12_TILE_DESIGN)),$(shell jq -r '.files[]' $(SG12_TILE_DESIGN)))
SG12_TOP_FILES    = $(if $(wildcard $(SG12_TOP_DESIGN)),$(shell jq -r '.files[]' $(SG12_TOP_DESIGN)))

# The top reads the sg12 tile's slow view. It is named outright, not found
# by wildcard, so that a clean build writes the tile's views before the
# top's synthesis within one make run.
SG12_TILE_VIEW_LIB := $(SG12_TILE)/views/sdm_tile_ss.lib

.PHONY: synth-tile-sg12 synth-top-sg12

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Same script and settings as release 1.0, with the speed grade's
# constraints, but for the effort. The RTL is ECO 1's patched copy, so
# eco1-src comes first.
# Effort high: on the tile at 833.333 ps it gave 2,703.3 um2 against
# 2,741.1 um2 at medium (-1.4%), with an estimated slack of +19.0 ps against
# +21.2 ps (build/sg12/synth_try). The pinned core leaves about 20 um2 over
# release 1.1's cell area (DR-9), so area counts first.
SG12_SYNTH_EFFORT := high
SG12_SYNTH_ENV     = $(SYNTH_COMMON_ENV) SYNTH_EFFORT='$(SG12_SYNTH_EFFORT)'
$(SG12_TILE)/synth/inputs.stamp: synth-check-inputs eco1-src
	@test -n "$(SG12_TILE_FILES)" || { echo "sg12: no file list in $(SG12_TILE_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(SG12_TILE_FILES)" $(SG12_TILE_FILES) \
	  constraints/sdm_tile_sg12.sdc $(SYNTH_SCRIPT)

$(SG12_TILE)/synth/sdm_tile.v: $(SG12_TILE)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(SG12_TILE)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_tile SYNTH_OUT=$(SG12_TILE)/synth \
	  SYNTH_FILES='$(SG12_TILE_FILES)' SYNTH_SDC=constraints/sdm_tile_sg12.sdc \
	  $(SYNTH_RUN) > $(SG12_TILE)/synth/sdm_tile.log 2>&1 \
	  || { tail -n 30 $(SG12_TILE)/synth/sdm_tile.log; exit 1; }
	@test -s $@
	@cat $(SG12_TILE)/synth/sdm_tile.summary.txt

# The tile's views come from its routed layout, each corner in a session of
# its own (flow/layout.mk).
$(SG12_TILE_VIEW_LIB): $(SG12_TILE)/finish.odb
	$(MAKE) --no-print-directory sdm_tile_sg12-views
	@test -s $@ || { echo "sg12: sdm_tile_sg12-views wrote no $@"; exit 1; }

$(SG12_TOP)/synth/inputs.stamp: synth-check-inputs eco1-src $(SG12_TILE_VIEW_LIB)
	@test -n "$(SG12_TOP_FILES)" || { echo "sg12: no file list in $(SG12_TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(SG12_TOP_FILES) | $(SG12_TILE_VIEW_LIB)" \
	  $(SG12_TOP_FILES) $(SG12_TILE_VIEW_LIB) constraints/sdm_top_sg12.sdc $(SYNTH_SCRIPT)

$(SG12_TOP)/synth/sdm_top.v: $(SG12_TOP)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(SG12_TOP)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(SG12_TOP)/synth \
	  SYNTH_FILES='$(SG12_TOP_FILES)' SYNTH_SDC=constraints/sdm_top_sg12.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(SG12_TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(SG12_TOP)/synth/sdm_top.log 2>&1 \
	  || { tail -n 30 $(SG12_TOP)/synth/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(SG12_TOP)/synth/sdm_top.summary.txt

synth-tile-sg12: $(SG12_TILE)/synth/sdm_tile.v
synth-top-sg12: $(SG12_TOP)/synth/sdm_top.v
