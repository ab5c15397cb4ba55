# -----------------------------------------------------------------------------
# drt.tcl : sdm_tile_sg12_r3 detailed routing
# -----------------------------------------------------------------------------

set level sdm_tile_sg12_r3
set stage drt
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl

# Gate
# Global routing stops on overflow by itself; detailed routing also waits
# for setup on the global routes to be nearly met.
set grt_wns [stage_figure grt wns]
if {$grt_wns < $route_wns_floor} {
  error "drt: setup on global routes is $grt_wns ps, under $route_wns_floor ps"
}

open_checkpoint grt $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc  $report_dir/drt_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

check_placement -verbose
save_checkpoint drt
