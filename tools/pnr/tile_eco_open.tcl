# -----------------------------------------------------------------------------
# tile_eco_open.tcl : laypnr edit session on the routed tile
# -----------------------------------------------------------------------------
# follow_edits opens the session before the edits, so that the tool knows
# which cells and nets change.

set tile_eco_open [follow_edits]
puts "tile_eco_open: $tile_eco_open"
