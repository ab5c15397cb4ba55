# -----------------------------------------------------------------------------
# power.tcl : sdm_top_sg12_r3 power grid over bands, channels, tiles and SRAMs
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage power
set kit_corners {ss}
source flow/common/stage.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl

open_top_checkpoint floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Rails on M1 and M2 along the rows, M5 and M6 straps where rows are,
# and M7 straps over the whole die. The tiles block M1 to M6, so over
# them only the M7 straps remain.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.500
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 1.504
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset $m7_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M6 to M7 vias at a wider cut pitch
# The generated array puts V6 cuts 34 nm apart; the kit's deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Tiles: the top's M7 straps drop onto each tile's M6 supply pins
define_pdn_grid -name tile_grid -macro -cells sdm_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: own M5 straps cross the SRAMs' M4 supply pins
# The grid's halo keeps the cell grid's M5 straps clear of the pins on
# the west edge. It has no height, so the rails along the row halo
# above and below keep their vias up.
define_pdn_grid -name sram_grid -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid sram_grid -layer M5 -width $m5_strap_width -pitch 2.160 -offset 1.080
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen -failed_via_report $report_dir/power_failed_vias.rpt

save_checkpoint power
