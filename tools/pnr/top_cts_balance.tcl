# -----------------------------------------------------------------------------
# top_cts_balance.tcl : laypnr evening-out of the top's clock trees
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/cts.tcl after clock_tree_synthesis. The die is
# 385 um wide and the registers sit in a ring of bands and channels around
# the tiles, so the first tree leaves the far corners late; repair_clock_tree
# evens the tree out by skew alone.

repair_clock_tree -max_skew $clock_max_skew -no_timing -judge_by skew -rounds 4
