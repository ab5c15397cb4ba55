# -----------------------------------------------------------------------------
# finish.tcl : sdm_top_sg12 ECO 2 final database, netlist, parasitics, timing
# -----------------------------------------------------------------------------
# Reads the spliced final DEF (scripts/eco2/splice_def.py): release 1.2's
# DEF with the ECO's nets routed. Fill and every cell are release 1.2's, so
# nothing is placed here. The GDS is streamed from the DEF by the kit's
# KLayout merge (flow/eco2.mk).

set level sdm_top_sg12_eco2
set stage finish
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12/macros.tcl
source flow/sdm_top_sg12/geometry.tcl
source flow/sdm_top_sg12/clocks.tcl
source flow/sdm_top_sg12/reports.tcl
source flow/sdm_top_sg12_eco2/patch.tcl

# The final database: release 1.2's, the patch applied once more, and the
# ECO's nets' wires from the scratch session. It keeps the released
# database's object order, so that its abstract is written alike. Its DEF
# must equal the spliced one byte for byte (flow/eco2.mk), which shows
# that both hold the same layout.
read_kit
read_macro_views
read_db $start_db
set statements [read_patch $patch_file]
set faults [check_patch_start $statements]
if {$faults > 0} {
  error "finish: $faults faults in the patch against the released database"
}
set touched [apply_patch $statements]
set eco_nets [lmap line [split [string trim [read_file $build_dir/scratch/eco_nets.txt]] "\n"] {lindex $line 0}]
if {[lsort [dict keys $touched]] ne [lsort $eco_nets]} {
  error "finish: the patch touches other nets in the released database than in the scratch session"
}
set encoded [load_def_wires $build_dir/scratch/route.def $eco_nets]
puts "finish: [llength $eco_nets] ECO nets, $encoded wires encoded from the scratch session"
read_top_constraints
set_wire_models

# Final views of the layout, before extraction
write_db $build_dir/final/$design_name.odb
write_def $build_dir/final/$design_name.db.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design_name.v

# The scan chains are release 1.2's: no flop is added, moved or rewired.
# The scan flush of the new netlist checks the file against it.
file copy -force build/sdm_top_sg12/final/scan_chains.txt $build_dir/final/scan_chains.txt

# Timing on extracted wires, each corner reading the one SPEF
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_name.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
report_clock_arrivals {clk_core clk_fab} ss $report_dir/finish_clock_arrivals.rpt
report_top_stage finish

# The ECO's paths: the endpoints that the patch feeds, setup at SS and
# hold at FF (flow/sdm_top_sg12_eco2/paths.tcl)
source flow/sdm_top_sg12_eco2/paths.tcl
report_eco_paths $report_dir/eco_paths.rpt $report_dir/eco_paths_full.rpt
save_checkpoint finish
