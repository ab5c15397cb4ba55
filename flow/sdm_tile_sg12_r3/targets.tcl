# -----------------------------------------------------------------------------
# targets.tcl : sdm_tile_sg12_r3 floorplan and scan targets for the checks
# -----------------------------------------------------------------------------
# The specification's figures, typed here apart from the flow's settings so
# that the floorplan check compares the two.

# Outline
# The die is the 2:1 rectangle. Utilization is read to the nearest whole
# percent: 57.5% up to 58.5%.
set target_utilization      0.58
set target_utilization_step 0.005
set target_aspect_ratio     2.0
set target_aspect_tolerance 0.001

# Keep-outs: no cell in the margin between core and die edge
set target_keepout_margin   0.5

# Macros, with their orientation (none in the tile)
set target_macros           {}

# Pins, west to east, on the signal pin layer; supplies on their own layer
set target_pin_layer        M5
set target_supply_pin_layer M6
set target_centre_pins      {clk_core north 1.0}
set target_pins_north {
  scan_in[0] scan_in[1] sym_in[0:5] sym_in[6:11] cfg_we cfg_addr[0:5]
  cfg_wdata[0:9] rst_n clk_core scan_en cfg_apply sym_vld sym_in[12:17]
  sym_in[18:23] scan_in[2] scan_in[3]
}
set target_pins_south {
  scan_out[0] scan_out[1] llr_out[12:23] llr_out[24:41] dec_out[0:6]
  dec_vld llr_vld llr_out[0:11] scan_out[2] scan_out[3]
}
set target_pins_west        {}
set target_pins_east        {}

# Routing layers
set target_top_layer        M6
set target_bottom_layer     M1

# Scan
set target_chain_bits       {0 1 2 3}
set target_scan_no_last     {}
set target_chain_limit      1000
set target_scan_enable      scan_en
set target_scan_exclude     {}
