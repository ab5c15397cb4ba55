# -----------------------------------------------------------------------------
# tile_r3.mk : sdm_tile_sg12_r3, the speed grade's tile laid out anew
# -----------------------------------------------------------------------------
# A drop-in for sdm_tile_sg12 with per-net crosstalk edits. The level reads
# the released tile's netlist, keeps its stages up to the clock tree, and
# applies the edits of flow/sdm_tile_sg12_r3/xtalk_nets.tcl before routing.
# The level's stages come from flow/layout.mk, once sdm_tile_sg12_r3 is in
# LAYOUT_LEVELS. Release 1.3's tile files are read here, never written.

R3_TILE         := build/sdm_tile_sg12_r3
R3_RELEASE_TILE := build/sdm_tile_sg12

.PHONY: r3-tile-netlist check-cells-tile-r3 sdm_tile_sg12_r3-check-floorplan-finish \
        sdm_tile_sg12_r3-check-abstract r3-tile-checks r3-tile-nets

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The released tile's synthesised netlist, copied unchanged, so that the
# function and the stages before the clock tree stay as released.
$(R3_TILE)/synth/sdm_tile.v: $(R3_RELEASE_TILE)/synth/sdm_tile.v
	@mkdir -p $(dir $@)
	cp $< $@.part
	cmp $< $@.part
	mv $@.part $@

r3-tile-netlist: $(R3_TILE)/synth/sdm_tile.v

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# The floorplan, bit-slice and scan flush checks are the shared targets of
# flow/layout.mk (sdm_tile_sg12_r3-check-floorplan and the like).

# Utilization at the pinned core, on the routed tile: 57.5% up to 58.5%
sdm_tile_sg12_r3-check-floorplan-finish: $(R3_TILE)/finish.odb
	@mkdir -p $(R3_TILE)/logs $(R3_TILE)/reports
	CHECK_LEVEL=sdm_tile_sg12_r3 CHECK_STAGE=finish $(PNR) scripts/check_floorplan.tcl \
	  > $(R3_TILE)/logs/check_floorplan_finish.log 2>&1 \
	  || { tail -30 $(R3_TILE)/logs/check_floorplan_finish.log; exit 1; }
	@grep -E "^(PASS|FAIL) utilization" $(R3_TILE)/logs/check_floorplan_finish.log
	@tail -1 $(R3_TILE)/logs/check_floorplan_finish.log

# Cells against the plan's estimate, and the SLVT share (28% at most)
check-cells-tile-r3: $(R3_TILE)/finish.odb
	$(PYTHON) scripts/check_cells.py $(R3_TILE)/final/sdm_tile.def 27000 28

# Drop-in abstract: the LEF must equal release 1.3's tile's byte for byte.
# A LEF older than the routed tile is refused, since it was written from an
# earlier layout.
R3_RELEASE_TILE_LEF ?= $(R3_RELEASE_TILE)/views/sdm_tile.lef
R3_TILE_LEF         ?= $(R3_TILE)/views/sdm_tile.lef
sdm_tile_sg12_r3-check-abstract: $(R3_TILE)/finish.odb
	@test $(R3_TILE_LEF) -nt $(R3_TILE)/finish.odb \
	  || { echo "r3: $(R3_TILE_LEF) is missing or older than the routed tile; make sdm_tile_sg12_r3-views"; exit 1; }
	$(SG12_TCLSH) scripts/check_abstract.tcl $(R3_RELEASE_TILE_LEF) $(R3_TILE_LEF)

r3-tile-checks: sdm_tile_sg12_r3-check-floorplan sdm_tile_sg12_r3-check-floorplan-finish \
                sdm_tile_sg12_r3-check-bitslice sdm_tile_sg12_r3-check-scan \
                sdm_tile_sg12_r3-check-abstract check-cells-tile-r3

# -----------------------------------------------------------------------------
# Crosstalk nets
# -----------------------------------------------------------------------------
# The edits that the xtalk stage reads come from the bound of the released
# tile, on the netlist and parasitics of its sign-off run: couplings at
# twice their value late and at zero early (unrefined), every path of each
# mode and corner under the guard, and every driver's worst slacks; then
# the edit lists. Sign-off's SS and FF parasitics are one file's content,
# since the kit has one RC set, so both corners read the SS set. The list
# is committed with its generator; this target writes it anew.
#
# The settings below were chosen on trial layouts of this level, each
# timed under the bound:
#   - guard 25 ps: routes around edited nets also move nets that the
#     released tile met, and one met by 28 ps failed by 48 ps;
#   - no spacing rule on data nets: with every other edit the same, a rule
#     on 218 data nets took tracks from unlisted long nets and left the
#     worst setup slack 30 ps lower than without it;
#   - drivers of 1 fF of coupling or more per unit of drive sized up;
#   - LVT logic drivers under 2 ps to their SLVT twins;
#   - hold repeaters at endpoints under 4 ps;
#   - drivers of nets whose glitch reaches 0.9 of the margin in the
#     released tile's analysis (make xtalk-tile_sg12) sized up.
R3_NETS_SIGNOFF ?= build/signoff/sdm_tile_sg12
R3_NETS_WORK    := $(R3_TILE)/xtalk_released
R3_NETS_FILE    := flow/sdm_tile_sg12_r3/xtalk_nets.tcl
R3_NETS_GUARD   := 25
R3_NETS_RESIZE  := 1.0
R3_NETS_VT      := 2
R3_NETS_HOLD    := 4
R3_NETS_GLITCH_RATIO := 0.9
R3_NETS_GLITCH   = $(foreach mode,func shift,$(foreach corner,SS FF,build/xtalk/tile_sg12/pass1/$(mode)_$(corner)/glitch.tsv))
R3_NETS_REPORTS  = $(foreach mode,func shift,$(foreach corner,SS FF,$(R3_NETS_WORK)/$(mode)_$(corner).rpt))

r3-tile-nets: check-signoff-home
	@test -s $(R3_NETS_SIGNOFF)/parasitics/SS.spef && test -s $(R3_NETS_SIGNOFF)/layout/final.v \
	  || { echo "r3: no sign-off netlist and parasitics in $(R3_NETS_SIGNOFF)"; exit 1; }
	@for table in $(R3_NETS_GLITCH); do test -s $$table || { echo "r3: no glitch table $$table; make xtalk-tile_sg12"; exit 1; }; done
	@mkdir -p $(R3_NETS_WORK)
	$(PYTHON) scripts/xtalk/refine.py --spef $(R3_NETS_SIGNOFF)/parasitics/SS.spef \
	  --late $(R3_NETS_WORK)/late.spef --early $(R3_NETS_WORK)/early.spef \
	  --summary $(R3_NETS_WORK)/scaling.txt > $(R3_NETS_WORK)/scaling.log 2>&1 \
	  || { tail -5 $(R3_NETS_WORK)/scaling.log; exit 1; }
	$(foreach report,$(R3_NETS_REPORTS),\
	  SIGNOFF_MODE=$(firstword $(subst _, ,$(notdir $(basename $(report))))) \
	  XT_CORNER=$(lastword $(subst _, ,$(notdir $(basename $(report))))) \
	  XT_GUARD=$(R3_NETS_GUARD) XT_LATE=$(R3_NETS_WORK)/late.spef XT_EARLY=$(R3_NETS_WORK)/early.spef \
	  TILE_NETLIST=$(R3_NETS_SIGNOFF)/layout/final.v TILE_SDC=$(SG12_TILE_SDC) PATHS_REPORT=$(report) \
	  sta -no_init -no_splash -threads 3 -exit scripts/xtalk/tile_paths.tcl > $(basename $(report)).log 2>&1 \
	  || { tail -5 $(basename $(report)).log; exit 1; } ;)
	$(PYTHON) scripts/xtalk/tile_nets.py --spef $(R3_NETS_SIGNOFF)/parasitics/SS.spef \
	  --guard $(R3_NETS_GUARD) --resize $(R3_NETS_RESIZE) --vt $(R3_NETS_VT) --hold $(R3_NETS_HOLD) \
	  $(addprefix --glitch ,$(R3_NETS_GLITCH)) --glitch-ratio $(R3_NETS_GLITCH_RATIO) --out $(R3_NETS_FILE) $(R3_NETS_REPORTS)

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# Release 1.5's top reads this tile's abstract and timing views. They come
# from the routed tile, each view in a session of its own, so that the fast
# view holds the fast corner's delays only.
R3_TILE_VIEW_LIB := $(R3_TILE)/views/sdm_tile_ss.lib
$(R3_TILE_VIEW_LIB): $(R3_TILE)/finish.odb
	$(MAKE) --no-print-directory sdm_tile_sg12_r3-views
	@test -s $@ || { echo "r3: sdm_tile_sg12_r3-views wrote no $@"; exit 1; }
