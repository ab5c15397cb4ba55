# -----------------------------------------------------------------------------
# grt.tcl : sdm_tile_sg12_r3 global routing and repair on its wires
# -----------------------------------------------------------------------------
# Signals route on M2 to M6 (M1 holds the cells' pins), clocks on M5 and M6.

set level sdm_tile_sg12_r3
set stage grt
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl

open_checkpoint xtalk $sdc_file
set_dont_use $dont_use_cells

# Layers
# Clock nets, leaves included, stay on M5 and M6, where the tree was estimated.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
source tools/pnr/clock_routing.tcl

# Routes
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design
source tools/pnr/repair_options.tcl
repair_timing -setup -repair_tns 100 {*}$pnr_slvt_repair_args
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_stage grt 1
write_guides $build_dir/grt.guide
save_checkpoint grt
