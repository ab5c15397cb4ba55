# -----------------------------------------------------------------------------
# top_grt_judge.tcl : laypnr routability judgement of the top
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/grt.tcl after the last global route. check_routability
# routes a copy of the placement without timing and tells whether detailed
# routing will close; its report lists the crowded places, worst first.

set grt_routable [check_routability -report_file $report_dir/grt_routability.rpt]
