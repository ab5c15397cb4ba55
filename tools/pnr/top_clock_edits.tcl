# -----------------------------------------------------------------------------
# top_clock_edits.tcl : laypnr routing of the tile clock trims
# -----------------------------------------------------------------------------
# Sourced by balance_tile_clocks (flow/sdm_top/clocks.tcl) after each round
# of edits to the tiles' leaf buffers. follow_edits places the resized
# cells, routes the changed nets in full and extracts them, so that the
# next round measures routed wires.

set clock_edit_result [follow_edits -detailed \
  -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]]
puts "top_clock_edits: $clock_edit_result"
