# -----------------------------------------------------------------------------
# finish.tcl : sdm_tile_sg12_r3 fill, final database, DEF, netlist and timing
# -----------------------------------------------------------------------------
# The GDS is streamed from the final DEF by the kit's KLayout merge, with the
# cells kept as instances (make rule of the finish stage).

set level sdm_tile_sg12_r3
set stage finish
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl

open_checkpoint drt $sdc_file
file mkdir $build_dir/final

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# Final views of the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final/$design_name.odb
write_def $build_dir/final/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design_name.v
save_checkpoint finish

# Chain record of the final netlist, for the flush simulation
set traced [trace_scan_chains $scan_chain_bits $scan_chain_limit]
write_chain_file $traced $build_dir/final/scan_chains.txt

# Timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_name.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
report_stage finish 1

# Clock insertion at the registers, one corner at a time
# report_clock_skew counts the clock gates' pins as sinks and reads high.
file delete $report_dir/finish_latency.rpt
foreach corner $kit_corners {
  report_clock_latency -clock clk_core -corner $corner >> $report_dir/finish_latency.rpt
}
