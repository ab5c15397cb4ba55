# -----------------------------------------------------------------------------
# top_drt_finish.tcl : laypnr mending of the top's last route markers
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/drt.tcl after detailed_route. finish_route mends
# the markers the route left, most of them at the SRAMs' pin edges.

set mended_left [finish_route]
puts "top_drt_finish: $mended_left markers left after finish_route"
