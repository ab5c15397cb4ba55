# -----------------------------------------------------------------------------
# grt.tcl : sdm_top_sg12_r3 global routing and repair on its wires
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage grt
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/netlist.tcl
source flow/sdm_top_sg12_r3/reports.tcl

open_top_checkpoint cts
set_dont_use $dont_use_cells

# Layers
# Over the tiles only M7 is free, so every net that crosses a tile runs
# there; the pass-through wires are held to it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
lassign [pass_through_nets] pass_nets pass_between
source_hook grt

# Routes
# The router writes a congestion report only where it finds overflow,
# so reports of an earlier run are cleared first.
file delete -force $report_dir/grt_congestion.rpt $report_dir/grt_congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $report_dir/grt_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing

# Overflow
# The congestion report counts gcell edges whose use passes the capacity
# left after the layer adjustment, a reserve of 15% for the detailed
# router. Overflow proper, an edge with no free track, is the router's
# own judgement of a fresh route of the same placement (the hook sets
# grt_routable). Detailed routing starts only where that is clean.
set reserve_excess 0
if {[file exists $report_dir/grt_congestion_repair.rpt]} {
  set reserve_excess [congestion_count $report_dir/grt_congestion_repair.rpt]
}
source_hook grt_judge
if {![info exists grt_routable]} {
  error "grt: no routability judgement"
}
set record [open $report_dir/grt_overflow.txt w]
puts $record "reserve_excess $reserve_excess routable $grt_routable"
close $record
puts "grt: $reserve_excess gcell edges into the reserve, routable $grt_routable"

report_top_stage grt
write_guides $build_dir/grt.guide

# Supply pins of the cells that this stage added
global_connect
save_checkpoint grt
