# -----------------------------------------------------------------------------
# equiv.mk : equivalence of the netlists with the RTL
# -----------------------------------------------------------------------------

# Proofs run in the real folder behind build/, which may be a link
EQUIV_DIR      := $(shell readlink -f build)/equiv
EQUIV_LIBS      = $(SS_LIBS) $(SRAM_LIB)

.PHONY: equiv-tile equiv-top equiv-check-inputs

equiv-tile: $(EQUIV_DIR)/sdm_tile/equivalent
equiv-top: $(EQUIV_DIR)/sdm_top/equivalent

# Settings passed to the proof script
EQUIV_COMMON_ENV = EQUIV_THREADS='$(THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
                   EQUIV_LIBS='$(EQUIV_LIBS)'

# Content stamps
equiv-check-inputs:

$(EQUIV_DIR)/%.stamp: equiv-check-inputs
	@scripts/stamp.sh $@ --text "$(EQUIV_VERSION) | $(EQUIV_LIBS) | $(EQUIV_WALL_S)" \
	  $(EQUIV_SCRIPT) tools/equiv/remove_port.py

# -----------------------------------------------------------------------------
# Tile: synthesized netlist against the tile RTL
# -----------------------------------------------------------------------------
# The marker file is written only when the proof passes.
$(EQUIV_DIR)/sdm_tile/equivalent: $(TILE_SYNTH)/sdm_tile.v $(EQUIV_DIR)/sdm_tile.stamp
	@rm -f $@
	$(EQUIV_COMMON_ENV) EQUIV_TOP=sdm_tile EQUIV_NETLIST=$(TILE_SYNTH)/sdm_tile.v \
	  EQUIV_STAGES=$(TILE_SYNTH)/stages EQUIV_WORK=$(EQUIV_DIR)/sdm_tile \
	  EQUIV_FILES='$(TILE_FILES)' EQUIV_CLOCKS=clk_core \
	  $(EQUIV_SCRIPT)
	@touch $@

# -----------------------------------------------------------------------------
# Top: the top's own logic, with the tiles as boxes compared at their pins
# -----------------------------------------------------------------------------
$(EQUIV_DIR)/sdm_top/equivalent: $(TOP_SYNTH)/sdm_top.v $(EQUIV_DIR)/sdm_top.stamp
	@rm -f $@
	$(EQUIV_COMMON_ENV) EQUIV_TOP=sdm_top EQUIV_NETLIST=$(TOP_SYNTH)/sdm_top.v \
	  EQUIV_STAGES=$(TOP_SYNTH)/stages EQUIV_WORK=$(EQUIV_DIR)/sdm_top \
	  EQUIV_FILES='$(TOP_FILES)' EQUIV_CLOCKS='clk_core clk_fab' \
	  EQUIV_BLACKBOXES=sdm_tile \
	  $(EQUIV_SCRIPT)
	@touch $@

# -----------------------------------------------------------------------------
# Placed netlists of the flow, scan stitched
# -----------------------------------------------------------------------------
# scan_en is held at 0 and the scan outputs leave both designs, so the
# functional logic is compared; shift is the scan flush test's. RVT cells
# may appear where the layout repairs hold.
TILE_PLACED_NETLIST ?= build/sdm_tile/place.v
TOP_PLACED_NETLIST  ?= build/sdm_top/place.v
EQUIV_PLACED_LIBS    = $(EQUIV_LIBS) $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,RVT,$(SS_LIB_NAMES)))

.PHONY: equiv-tile-placed equiv-top-placed
equiv-tile-placed: $(EQUIV_DIR)/sdm_tile_placed/equivalent
equiv-top-placed: $(EQUIV_DIR)/sdm_top_placed/equivalent

$(EQUIV_DIR)/sdm_tile_placed/equivalent: $(TILE_PLACED_NETLIST) $(TILE_SYNTH)/sdm_tile.v $(EQUIV_DIR)/sdm_tile_placed.stamp
	@rm -f $@
	EQUIV_THREADS='$(THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' EQUIV_LIBS='$(EQUIV_PLACED_LIBS)' \
	  EQUIV_TOP=sdm_tile EQUIV_NETLIST=$(TILE_PLACED_NETLIST) \
	  EQUIV_STAGES=$(TILE_SYNTH)/stages EQUIV_WORK=$(EQUIV_DIR)/sdm_tile_placed \
	  EQUIV_FILES='$(TILE_FILES)' EQUIV_CLOCKS=clk_core \
	  EQUIV_HOLD=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_SCRIPT)
	@touch $@

$(EQUIV_DIR)/sdm_top_placed/equivalent: $(TOP_PLACED_NETLIST) $(TOP_SYNTH)/sdm_top.v $(EQUIV_DIR)/sdm_top_placed.stamp
	@rm -f $@
	EQUIV_THREADS='$(THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' EQUIV_LIBS='$(EQUIV_PLACED_LIBS)' \
	  EQUIV_TOP=sdm_top EQUIV_NETLIST=$(TOP_PLACED_NETLIST) \
	  EQUIV_STAGES=$(TOP_SYNTH)/stages EQUIV_WORK=$(EQUIV_DIR)/sdm_top_placed \
	  EQUIV_FILES='$(TOP_FILES)' EQUIV_CLOCKS='clk_core clk_fab' \
	  EQUIV_BLACKBOXES=sdm_tile EQUIV_HOLD=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_SCRIPT)
	@touch $@
