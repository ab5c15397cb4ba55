# -----------------------------------------------------------------------------
# top_hold_trim.tcl : laypnr routing of the trimmed port hold cells
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top_sg12/drt.tcl after trim_port_hold_cells has
# changed the masters of some hold cells. follow_edits places the changed
# cells, routes their nets in full and extracts them.

set hold_trim_result [follow_edits -detailed \
  -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]]
puts "top_hold_trim: $hold_trim_result"
