# -----------------------------------------------------------------------------
# repair_options.tcl : laypnr options for the repair steps
# -----------------------------------------------------------------------------
# laypnr's setup repair resizes every cell of the design together unless
# -few_cells holds it to the cells of failing paths, which is how the SLVT
# pass keeps to the paths that need it.

set pnr_slvt_repair_args {-few_cells}
