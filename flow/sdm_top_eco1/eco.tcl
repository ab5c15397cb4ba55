# -----------------------------------------------------------------------------
# eco.tcl : sdm_top ECO 1, release 1.0 layout with the ECO tile
# -----------------------------------------------------------------------------
# The ECO tile keeps release 1.0's abstract (make checks it first), so the
# top's cells, wires and fill stay as released. The stage writes the final
# files from the released database and times them with the ECO tile's
# views.

set level sdm_top_eco1
set stage eco
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top/macros.tcl
source flow/sdm_top_eco1/tile_views.tcl
source flow/sdm_top/geometry.tcl
source flow/sdm_top/clocks.tcl
source flow/sdm_top/reports.tcl
source flow/common/scan.tcl
source flow/sdm_top/scan.tcl

read_kit
read_macro_views
read_db $start_database
read_top_constraints
set_wire_models
file mkdir $build_dir/final

# Final views of the layout
write_db $build_dir/final/$design_name.odb
write_def $build_dir/final/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design_name.v
write_top_chain_file $scan_plan $scan_chain_limit $build_dir/final/scan_chains.txt

# Timing on extracted wires, with the ECO tile's views
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_name.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
report_clock_arrivals {clk_core clk_fab} ss $report_dir/eco_clock_arrivals.rpt
report_top_stage eco
save_checkpoint finish
