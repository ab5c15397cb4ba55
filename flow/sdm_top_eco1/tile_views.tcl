# -----------------------------------------------------------------------------
# tile_views.tcl : ECO 1 tile views in place of release 1.0's
# -----------------------------------------------------------------------------
# Sourced after flow/sdm_top/macros.tcl, whose tile paths name the base
# tile's build.

set tile_lef $eco_tile_views/sdm_tile.lef

proc tile_timing_view {corner} {
  global eco_tile_views
  return $eco_tile_views/sdm_tile_$corner.lib
}
