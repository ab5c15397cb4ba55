# -----------------------------------------------------------------------------
# top_grt.tcl : laypnr layer range of the pass-through wires
# -----------------------------------------------------------------------------
# Sourced by flow/sdm_top/grt.tcl after pass_through_nets has set
# pass_nets. The wires between stage A and stage B cross the tiles, where
# only M7 is free; set_net_routing keeps the routers and repairs on it.

foreach net $pass_nets {
  set_net_routing -layers M7 [get_nets [$net getName]]
}
puts "top_grt: [llength $pass_nets] pass-through wires held to M7"
