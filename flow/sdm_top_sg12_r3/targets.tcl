# -----------------------------------------------------------------------------
# targets.tcl : sdm_top_sg12_r3 floorplan and scan targets for the checks
# -----------------------------------------------------------------------------
# The specification's and the plan's figures, typed here apart from the
# flow's settings so that the floorplan check compares the two. Names
# follow the shared check (scripts/check_floorplan.tcl).

# Outline
# The specification sets no utilization for the top; the die is 2:1 with
# the wide sides north and south.
set target_utilization      ""
set target_utilization_step ""
set target_aspect_ratio     2.0
set target_aspect_tolerance 0.001

# Keep-outs
# The core is the whole die, so no margin is asked at its edge; macros
# keep 1.08 um of rows off all sides (the SRAMs 3.24 um on their pin side).
set target_keepout_margin   0.0
set target_macro_halo       1.08

# Macros, with their orientation
set target_macros {
  {u_tile* R0}
  {u_llr_buffer.u_llr_ram*.u_macro R0}
}

# Pins: layer by edge, since M7 runs north to south and M6 east to west
set target_pin_layers {
  north M7
  south M7
  west  M6
  east  M6
}
set target_pin_layer        M7
set target_supply_pin_layer M7
set target_centre_pins      {clk_core south 2.0}

# Pins by edge, as the plan puts them: the pass-through bus and the LLRs
# in order, west to east on the north and south edges and south to north
# on the east edge; the others held to their edge in any order.
set target_pins_north {tx_in[0:447]}
set target_pins_south {tx_out[0:447]}
set target_pins_west  {}
set target_pins_east  {llr_sof llr_vld llr_out[0:335]}
set target_pins_south_any {
  clk_core clk_fab rst_n scan_en test_mode scan_in[0:39] scan_out[0:39]
  hsel haddr[0:11] htrans[0:1] hwrite hsize[0:2] hready hwdata[0:31]
  hreadyout hresp hrdata[0:31]
}
set target_pins_west_any {
  sym_in[0:191] sym_vld sym_sof dec_out[0:55] dec_vld
}

# Routing layers
set target_top_layer        M7
set target_bottom_layer     M1

# Scan: the top's own chains; 0 to 31 run through the tiles
set target_chain_bits       {32 33 34 35 36 37 38 39}
set target_chain_limit      1000
set target_scan_enable      scan_en
set target_scan_exclude     {u_reset.u_reset_sync_*}
set target_scan_no_last     {*.sync_stage1*}
