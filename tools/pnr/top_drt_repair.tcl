# -----------------------------------------------------------------------------
# top_drt_repair.tcl : laypnr repair of the top on extracted wires
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/drt.tcl after detailed_route. repair_routed_timing
# extracts, repairs setup and hold, routes the changes and extracts again,
# undoing rounds that lose. Its hold repair pads only the ends under the
# margin, as in the earlier stages (top_hold_options.tcl).

repair_routed_timing \
  -hold_margin $hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]
