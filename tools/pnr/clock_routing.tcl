# -----------------------------------------------------------------------------
# clock_routing.tcl : clock nets held to the clock layers in laypnr
# -----------------------------------------------------------------------------
# set_routing_layers -clock binds only the tree's trunks in laypnr; its own
# set_net_routing holds every clock net, leaves too, to the clock layers.

set_net_routing -layers $clock_layers [get_nets $clock_nets]
