# -----------------------------------------------------------------------------
# r2.mk : release 1.4, the speed grade's top implemented anew (sdm_top_sg12_r2)
# -----------------------------------------------------------------------------
# The new top carries release 1.3's function (ECO 2's patched copy in
# build/eco2/src), synthesised anew, on sdm_tile_sg12's views. Its stages
# live in flow/sdm_top_sg12_r2 and its files in build/sdm_top_sg12_r2; the
# layout stages come from flow/layout.mk. Release 1.2's and ECO 2's scripts
# and results are read here, never written: release 1.2's abstract for the
# drop-in and release 1.3's final DEF for the frozen check.

R2_TOP        := build/sdm_top_sg12_r2
R2_TOP_DESIGN := designs/sdm_top_sg12_r2.json
R2_TOP_FILES   = $(if $(wildcard $(R2_TOP_DESIGN)),$(shell jq -r '.files[]' $(R2_TOP_DESIGN)))

.PHONY: synth-top-r2

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Same script, settings and effort as release 1.2's top, from ECO 2's
# sources, so that the netlist differs from release 1.2's by ECO 2 alone.
$(R2_TOP)/synth/inputs.stamp: synth-check-inputs eco2-src $(SG12_TILE_VIEW_LIB)
	@test -n "$(R2_TOP_FILES)" || { echo "r2: no file list in $(R2_TOP_DESIGN)"; exit 1; }
	@scripts/stamp.sh $@ --text "$(SYNTH_SETTINGS) | effort $(SG12_SYNTH_EFFORT) | $(R2_TOP_FILES) | $(SG12_TILE_VIEW_LIB)" \
	  $(R2_TOP_FILES) $(SG12_TILE_VIEW_LIB) constraints/sdm_top_sg12.sdc $(SYNTH_SCRIPT)

$(R2_TOP)/synth/sdm_top.v: $(R2_TOP)/synth/inputs.stamp
	@rm -f $@
	@rm -rf $(R2_TOP)/synth/stages
	$(SG12_SYNTH_ENV) SYNTH_TOP=sdm_top SYNTH_OUT=$(R2_TOP)/synth \
	  SYNTH_FILES='$(R2_TOP_FILES)' SYNTH_SDC=constraints/sdm_top_sg12.sdc \
	  SYNTH_BLACKBOXES=sdm_tile SYNTH_MACRO_LIBS='$(SRAM_LIB) $(SG12_TILE_VIEW_LIB)' \
	  $(SYNTH_RUN) > $(R2_TOP)/synth/sdm_top.log 2>&1 \
	  || { tail -n 30 $(R2_TOP)/synth/sdm_top.log; exit 1; }
	@test -s $@
	@cat $(R2_TOP)/synth/sdm_top.summary.txt

synth-top-r2: $(R2_TOP)/synth/sdm_top.v
