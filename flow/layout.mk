# -----------------------------------------------------------------------------
# layout.mk : layout stages, views, GDS and checks of each level
# -----------------------------------------------------------------------------
# Each level lists its stages in flow/LEVEL/stages.mk. A stage reads the
# previous stage's checkpoint build/LEVEL/PREVIOUS.odb and writes its own,
# and is redone when the content of its script, settings or inputs changes
# (scripts/stamp.sh) or when the stage before it was redone.

ifndef PNR
include tools/pnr/pnr.mk
endif

LAYOUT_LEVELS ?= sdm_tile sdm_top sdm_tile_sg12 sdm_top_sg12 sdm_top_sg12_r2 sdm_tile_sg12_r3 sdm_top_sg12_r3
-include $(foreach level,$(LAYOUT_LEVELS),flow/$(level)/stages.mk)

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LEFS    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS     := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE  ?= python3
VIEW_CORNERS := ss tt ff
PICTURE_DIR := doc/images

.PHONY: FORCE
FORCE:

# A level's files carry its design's name, which is the level's own unless
# its stages.mk sets LEVEL_DESIGN (the speed grade builds sdm_tile in
# build/sdm_tile_sg12, say).
layout_design = $(or $($(1)_DESIGN),$(1))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

define layout_stage
# The level's netlist is made first, so that its stamp reads the new content.
build/$(1)/stamps/$(2).stamp: FORCE build/$(1)/synth/$(call layout_design,$(1)).v
	@scripts/stamp.sh $$@ --text "$$(PNR) $(if $(filter $(2),$($(1)_STRICT_STAGES)),$$(PNR_STRICT))" \
	  flow/$(1)/$(2).tcl $$($(1)_SOURCES) $$($(1)_$(2)_SOURCES) $$($(1)_INPUTS)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).stamp $(if $(3),build/$(1)/$(3).odb)
	@mkdir -p build/$(1)/logs
	@echo "layout: $(1) $(2)"
	@/usr/bin/time -f "$(1) $(2) wall %e s peak %M KB" -a -o build/$(1)/logs/times.txt \
	  $$(PNR) $(if $(filter $(2),$($(1)_STRICT_STAGES)),$$(PNR_STRICT)) flow/$(1)/$(2).tcl \
	  > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(2).odb
endef

# One picture: $(call draw_picture,LEVEL,STAGE,MODE)
draw_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(1)/$(2).def \
  PICTURE_PNG=$(PICTURE_DIR)/$(1)_$(firstword $(subst /, ,$(2))).png PICTURE_MODE=$(3) \
  PICTURE_LEFS="$($(1)_MACRO_LEFS)" PICTURE_MARK=build/$(1)/bitslice_sites.txt \
  openroad -threads $(PNR_THREADS) -no_splash -exit flow/common/picture.tcl > build/$(1)/logs/picture.log 2>&1

# Each stage of a list, with the one before it: $(call layout_chain,LEVEL,STAGES,PREVIOUS)
layout_chain = $(if $(2),$(eval $(call layout_stage,$(1),$(firstword $(2)),$(3)))$(call layout_chain,$(1),$(wordlist 2,$(words $(2)),$(2)),$(firstword $(2))))

define layout_level
$(call layout_chain,$(1),$($(1)_STAGES),)

.PHONY: $(1)-layout $(1)-handoff
$(1)-layout: build/$(1)/final/$(call layout_design,$(1)).gds

# Everything that the level hands over, and the checks its stages.mk lists
$(1)-handoff: $(1)-layout $(1)-views $$(addprefix $(1)-,$$($(1)_HANDOFF_CHECKS))

# GDS
# The kit's KLayout merge, as the stock flow runs it: cells stay instances.
# A top names its tile's GDS, which the merge reads, as a prerequisite.
build/$(1)/final/$(call layout_design,$(1)).gds: build/$(1)/finish.odb $$($(1)_MACRO_GDS)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(KIT_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/final/klayout.lyt \
	  --lef-files $$(KIT_LEFS) $$($(1)_MACRO_LEFS) \
	  --reference-dir build/$(1)/final
	klayout -zz \
	  -rd design_name=$(call layout_design,$(1)) \
	  -rd in_def=build/$(1)/final/$(call layout_design,$(1)).def \
	  -rd in_files="$$(KIT_GDS) $$($(1)_MACRO_GDS)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd out_file=build/$(1)/final/$(call layout_design,$(1)).stamped.gds \
	  -rd tech_file=build/$(1)/final/klayout.lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	$$(PYTHON_EXE) scripts/gds_clear_times.py build/$(1)/final/$(call layout_design,$(1)).stamped.gds $$@ >> build/$(1)/logs/gds.log 2>&1 \
	  || { tail -5 build/$(1)/logs/gds.log; exit 1; }
	rm -f build/$(1)/final/$(call layout_design,$(1)).stamped.gds

# Views
# Early: the LEF from the power grid, the timing models from placement.
# Final: all from the routed layout. Each view runs in a session of its own.
.PHONY: $(1)-lef-early $(1)-views-early $(1)-views
$(1)-lef-early: build/$(1)/$($(1)_EARLY_LEF).odb
	@mkdir -p build/$(1)/logs
	VIEW=lef VIEW_SOURCE=$($(1)_EARLY_LEF) $$(PNR) flow/$(1)/views.tcl > build/$(1)/logs/views_lef.log 2>&1

$(1)-views-early: $(1)-lef-early build/$(1)/$($(1)_EARLY_LIB).odb
	$$(foreach corner,$$(VIEW_CORNERS),VIEW=$$(corner) VIEW_SOURCE=$($(1)_EARLY_LIB) \
	  $$(PNR) flow/$(1)/views.tcl > build/$(1)/logs/views_$$(corner).log 2>&1 &&) true

$(1)-views: build/$(1)/finish.odb
	@mkdir -p build/$(1)/logs
	$$(foreach view,lef $$(VIEW_CORNERS),VIEW=$$(view) VIEW_SOURCE=final \
	  $$(PNR) flow/$(1)/views.tcl > build/$(1)/logs/views_$$(view).log 2>&1 &&) true

# Static drop estimate of the routed layout
.PHONY: $(1)-ir
$(1)-ir: build/$(1)/finish.odb
	$$(PNR) flow/$(1)/ir.tcl > build/$(1)/logs/ir.log 2>&1 || { tail -20 build/$(1)/logs/ir.log; exit 1; }
	@grep -E "Net|Percentage" build/$(1)/reports/ir.rpt

# Checks of the layout
.PHONY: $(1)-check-floorplan $(1)-check-bitslice
$(1)-check-floorplan: build/$(1)/place.odb
	CHECK_LEVEL=$(1) CHECK_STAGE=place $$(PNR) scripts/check_floorplan.tcl \
	  > build/$(1)/logs/check_floorplan.log 2>&1 \
	  || { tail -30 build/$(1)/logs/check_floorplan.log; exit 1; }
	@tail -3 build/$(1)/logs/check_floorplan.log

$(1)-check-bitslice: build/$(1)/finish.odb
	CHECK_LEVEL=$(1) CHECK_STAGE=finish $$(PNR) scripts/check_bitslice.tcl \
	  > build/$(1)/logs/check_bitslice.log 2>&1 \
	  || { tail -30 build/$(1)/logs/check_bitslice.log; exit 1; }
	@tail -3 build/$(1)/logs/check_bitslice.log

# Scan flush of the routed netlist, where the level has a flush bench
.PHONY: $(1)-check-scan
$(1)-check-scan: build/$(1)/finish.odb
	@mkdir -p build/$(1)/scan
	$$(CELL_MODELS) build/$(1)/scan/cells.v > build/$(1)/logs/cell_models.log 2>&1
	tb/scan/run_flush.sh $(call layout_design,$(1)) build/$(1)/final/$(call layout_design,$(1)).v build/$(1)/final/scan_chains.txt \
	  build/$(1)/scan/cells.v build/$(1)/scan

# Pictures
# LEVEL_PICTURE_STAGES names the DEFs drawn, each as STAGE or STAGE:MODE
# (placement, the default, power or routing); a DEF in a folder is named
# after the folder.
.PHONY: $(1)-pictures
$(1)-pictures:
	@mkdir -p $$(PICTURE_DIR)
	$$(foreach entry,$$($(1)_PICTURE_STAGES),$$(call draw_picture,$(1),$$(word 1,$$(subst :, ,$$(entry))),$$(word 2,$$(subst :, ,$$(entry)) placement)) &&) true
endef

$(foreach level,$(LAYOUT_LEVELS),$(if $($(level)_STAGES),$(eval $(call layout_level,$(level)))))
