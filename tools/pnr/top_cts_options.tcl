# -----------------------------------------------------------------------------
# top_cts_options.tcl : laypnr options for the top's clock trees
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/cts.tcl before clock_tree_synthesis. -max_skew
# bounds the skew that laypnr's tree builder would otherwise spend on
# timing; -no_timing builds a balanced tree, since the port registers must
# stay near the mean arrival that the port budgets count from.

lappend cts_args -max_skew $clock_max_skew -no_timing
