# -----------------------------------------------------------------------------
# top_xtalk_delay.tcl : laypnr routing of the crosstalk delay cells
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top_sg12_r3/drt.tcl after insert_xtalk_delay_cells.
# follow_edits places the new cells, routes their nets in full and
# extracts them.

set xtalk_delay_result [follow_edits -detailed \
  -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]]
puts "top_xtalk_delay: $xtalk_delay_result"
