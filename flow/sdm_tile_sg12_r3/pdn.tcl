# -----------------------------------------------------------------------------
# pdn.tcl : sdm_tile_sg12_r3 power grid, M1 and M2 rails to M6 pins
# -----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows; vertical M5 straps join them to the
# horizontal M6 straps, which are the tile's supply pins for the top's M7
# straps. Pitches and widths are derived in the floorplan document.

set level sdm_tile_sg12_r3
set stage pdn
source flow/common/stage.tcl

open_checkpoint bitslice $sdc_file

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Grid
set core        [[ord::get_db_block] getCoreArea]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set m5_offset   [centred_strap_offset $core_width  $strap_m5_pitch $strap_m5_width $strap_m5_spacing]
set m6_offset   [centred_strap_offset $core_height $strap_m6_pitch $strap_m6_width $strap_m6_spacing]

define_pdn_grid -name tile_grid -voltage_domains Core -pins M6

add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M5 \
  -width   $strap_m5_width \
  -spacing $strap_m5_spacing \
  -pitch   $strap_m5_pitch \
  -offset  $m5_offset
add_pdn_stripe -grid tile_grid -layer M6 \
  -width   $strap_m6_width \
  -spacing $strap_m6_spacing \
  -pitch   $strap_m6_pitch \
  -offset  $m6_offset

add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint pdn 1
