# -----------------------------------------------------------------------------
# finish.tcl : sdm_top_sg12_r3 fill, final database, DEF, netlist and timing
# -----------------------------------------------------------------------------
# The GDS is streamed from the final DEF by the kit's KLayout merge (make
# rule of the layout), with the tile's GDS and no layout for the SRAMs.

set level sdm_top_sg12_r3
set stage finish
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/clocks.tcl
source flow/sdm_top_sg12_r3/reports.tcl
source flow/common/scan.tcl
source flow/sdm_top_sg12_r3/scan.tcl
source flow/sdm_top_sg12_r3/spares.tcl

open_top_checkpoint drt
file mkdir $build_dir/final

# Fill
filler_placement $fill_cells
check_placement
global_connect

# Final views of the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final/$design_name.odb
write_def $build_dir/final/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design_name.v
write_top_chain_file $scan_plan $scan_chain_limit $build_dir/final/scan_chains.txt
write_spare_list $report_dir/spares.txt

# Timing on extracted wires
# The kit has one set of extraction rules; the SPEF is read back into each
# corner, since one extraction annotates the first corner alone.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_name.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
report_clock_arrivals {clk_core clk_fab} ss $report_dir/finish_clock_arrivals.rpt
report_top_stage finish
save_checkpoint finish
