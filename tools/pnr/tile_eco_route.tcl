# -----------------------------------------------------------------------------
# tile_eco_route.tcl : laypnr placement and routing of the tile ECO
# -----------------------------------------------------------------------------
# follow_edits places the new cells, takes out only the fill that they
# need, routes the changed nets globally and in detail, and extracts them.

set tile_eco_result [follow_edits -detailed \
  -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]]
puts "tile_eco_route: $tile_eco_result"
if {[dict exists $tile_eco_result violations] && [dict get $tile_eco_result violations] > 0} {
  error "tile_eco_route: [dict get $tile_eco_result violations] routing violations left"
}
global_route -end_incremental
