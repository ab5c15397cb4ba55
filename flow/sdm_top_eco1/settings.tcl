# -----------------------------------------------------------------------------
# settings.tcl : sdm_top ECO 1 settings
# -----------------------------------------------------------------------------
# The base top's settings hold, since the ECO takes its routed layout.
source flow/sdm_top/settings.tcl

# Start and the ECO tile's views
set start_database     build/sdm_top/final/sdm_top.odb
set eco_tile_views     build/sdm_tile_eco1/views
