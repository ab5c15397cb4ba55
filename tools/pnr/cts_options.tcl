# -----------------------------------------------------------------------------
# cts_options.tcl : laypnr options for the clock tree
# -----------------------------------------------------------------------------
# laypnr's tree builder trades skew for slack unless -max_skew bounds it; the
# bound keeps the port registers near the mean arrival that port budgets use.

lappend cts_args -max_skew $cts_max_skew
