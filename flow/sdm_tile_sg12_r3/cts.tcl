# -----------------------------------------------------------------------------
# cts.tcl : sdm_tile_sg12_r3 clock tree and repair at SS and FF
# -----------------------------------------------------------------------------
# The tree is built of LVT buffers and estimated on M5, where it is routed.
# Port delays count from the mean clock arrival, so the SDC is read again once
# the tree stands. Hold is repaired at both corners, setup at SS.

set level sdm_tile_sg12_r3
set stage cts
set kit_corners {ss ff}
source flow/common/stage.tcl
source flow/common/reports.tcl

open_checkpoint place $sdc_file
file delete $report_dir/cts_latency.rpt
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# Tree
set cts_args [list \
  -buf_list               $cts_buffers \
  -root_buf               $cts_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets]
source tools/pnr/cts_options.tcl
clock_tree_synthesis {*}$cts_args

# Constraints behind the tree
set clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
foreach corner $kit_corners {
  report_clock_latency -clock clk_core -corner $corner >> $report_dir/cts_latency.rpt
}

# Repair
# Setup first in LVT, then SLVT on failing paths only; hold last, with a
# margin for the top's flat timing, which reads hold inside a tile a few ps
# worse than the tile alone.
source tools/pnr/repair_options.tcl
repair_timing -setup -repair_tns 100
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 {*}$pnr_slvt_repair_args
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts 1
save_checkpoint cts 1
