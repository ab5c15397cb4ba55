# -----------------------------------------------------------------------------
# top_hold_options.tcl : laypnr options for the top's hold repair
# -----------------------------------------------------------------------------
# Sourced by repair_hold (flow/sdm_top/macros.tcl) in the tree and global
# route stages. Without -hold_missed_only, laypnr's hold repair also pads
# ends that already meet the hold margin, and each of the three repairs of
# the flow padded them again: in run 014 the grt stage found 152 ends under
# the margin and added 2,501 hold cells. With it, only ends under the
# margin get delay.

lappend hold_args -hold_missed_only
