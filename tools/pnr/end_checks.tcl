# -----------------------------------------------------------------------------
# end_checks.tcl : checks by which a strict laypnr run ends
# -----------------------------------------------------------------------------
# Under --no-guess a run stops at any constraint that matches nothing, and
# ends by the checks named here: every cell placed and legal, every supply
# pin on the grid, every register clocked and every endpoint timed. Limits
# wait for the tree, since the ideal gated clocks before it drive every
# register of a stage from one gate.

check_run {placement power_grid clocked timed}
