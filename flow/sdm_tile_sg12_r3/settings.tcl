# -----------------------------------------------------------------------------
# settings.tcl : sdm_tile_sg12_r3 layout settings by stage
# -----------------------------------------------------------------------------

# Design
set design_name        sdm_tile
set netlist_file       build/sdm_tile_sg12_r3/synth/sdm_tile.v
set sdc_file           constraints/sdm_tile_sg12.sdc
set pnr_threads        4

# Package constants
proc metric_width {package_file} {
  set file [open $package_file]
  set text [read $file]
  close $file
  if {![regexp {localparam\s+int\s+METRIC_W\s*=\s*([0-9]+)} $text -> width]} {
    error "settings: no METRIC_W in $package_file"
  }
  return $width
}

# Floorplan outline
# The speed grade is a drop-in for release 1.1: die and core are pinned at
# release 1.1's (106.920 x 53.460 um die, 104.004 x 52.380 um core, 194
# rows of 1,926 sites), not sized from the new netlist. The floorplan still
# records the utilization that the netlist plans against the 58% target.
set pinned_die         {106.920 53.460}
set pinned_core        {1.458 0.540 105.462 52.920}
set target_utilization 0.58
set site_name          asap7sc7p5t

# Area growth from the synthesis netlist to the routed layout
# Scan is counted exactly from the flop swap. The rest are shares of the
# scanned netlist's area, as measured on the routed layout: port buffers,
# ties, repair buffers and sizing, then clock tree and hold buffers.
set growth_repair      0.018
set growth_clock_hold  0.037

# Taps
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25.0

# Pins
set pin_layer          M5
set pin_length         0.40
set pin_pitch          0.96

# Pin groups
# Edge, centre as a share of the die width, then the ports west to east. A
# range a:b lists bit a first; bit 0 is westmost on every bus.
set pin_groups {
  {north 0.020 {scan_in[0] scan_in[1]}}
  {north 0.220 {sym_in[0:5] sym_in[6:11]}}
  {north 0.375 {cfg_we cfg_addr[0:5] cfg_wdata[0:9] rst_n}}
  {north 0.500 {clk_core}}
  {north 0.540 {scan_en cfg_apply sym_vld}}
  {north 0.780 {sym_in[12:17] sym_in[18:23]}}
  {north 0.980 {scan_in[2] scan_in[3]}}
  {south 0.020 {scan_out[0] scan_out[1]}}
  {south 0.500 {llr_out[12:23] llr_out[24:41] dec_out[0:6] dec_vld llr_vld llr_out[0:11]}}
  {south 0.980 {scan_out[2] scan_out[3]}}
}

# Bit-slice placement
# The metric width is the package's METRIC_W, one row per bit.
set bitslice_bits [metric_width rtl/sdm_pkg.sv]
set bitslice_tier_gap  2

# Slabs of the data flow, north to south, by the registers that end them
# Each slab holds the logic that feeds its registers. A band of bit-slice
# columns is centred on the south edge of its slab, where the slab's
# registers hand over to the next slab's logic.
set flow_slabs {
  {inputs   {cfg_* stage_* in_reset* u_metric.symbol_*}}
  {t1       {u_metric.magnitude_*}}
  {format   {u_format.*}}
  {t2       {u_metric.metric_*}}
  {t3       {u_subset_*}}
  {t4       {u_combiner.*}}
  {outputs  {u_trees.* u_round.*}}
}

# Bands: name, slab, inner gap in um between the centre line and the
# nearest column of a west or east family
set bitslice_bands {
  {t2  t2  0.80}
  {t3  t3  0.80}
  {t4  t4  3.60}
}

# Register families
# Family, band, side, columns, tiers, pitch in um, then the register name
# pattern and expressions over its captures m1, m2 and so on: which names
# belong, the column and the bit. Names are matched without escapes. In T3
# the five columns of a subset are its minimum and the conditional minima
# (j, v) = (0, 0), (0, 1), (1, 0), (1, 1); in T4 those of CX and CY alike.
set bitslice_families {
  {t2_x  t2  west    16  1  3.10  {^u_metric\.metric_x\[(\d+)\]\[(\d+)\]}  1  {$m1}  {$m2}}
  {t2_y  t2  east    16  1  3.10  {^u_metric\.metric_y\[(\d+)\]\[(\d+)\]}  1  {$m1}  {$m2}}
  {t3_x  t3  west    20  1  1.62  {^u_subset_x\.(?:subset_min\[(\d+)\]|cond_min\[(\d+)\]\[(\d+)\]\[(\d+)\])\[(\d+)\]}
                                  1  {$m1 ne "" ? $m1 * 5 : $m2 * 5 + 1 + $m3 * 2 + $m4}  {$m5}}
  {t3_y  t3  east    20  1  1.62  {^u_subset_y\.(?:subset_min\[(\d+)\]|cond_min\[(\d+)\]\[(\d+)\]\[(\d+)\])\[(\d+)\]}
                                  1  {$m1 ne "" ? $m1 * 5 : $m2 * 5 + 1 + $m3 * 2 + $m4}  {$m5}}
  {t4_cx t4  west    32  2  1.62  {^u_combiner\.class_sum_cx\[(\d+)\]\[(\d+)\]\[(\d+)\]\[(\d+)\]}  1  {$m1 * 4 + $m2 * 2 + $m3}  {$m4}}
  {t4_m  t4  centre   8  2  1.62  {^u_combiner\.class_sum_m\[(\d+)\]\[(\d+)\]}  1  {$m1}  {$m2}}
  {t4_cy t4  east    32  2  1.62  {^u_combiner\.class_sum_cy\[(\d+)\]\[(\d+)\]\[(\d+)\]\[(\d+)\]}  1  {$m1 * 4 + $m2 * 2 + $m3}  {$m4}}
}

# Power grid
# Strap pairs (VDD then VSS) are centred on the core in each direction.
# Widths and pitches hold the estimated static drop from the M6 pins under
# the tile's share of 0.6% (floorplan document, power grid section).
set rail_width         0.018
set strap_m5_width     0.216
set strap_m5_spacing   0.072
set strap_m5_pitch     2.70
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     5.40

# Drop estimate: TT supply, input activity of random symbols at full rate
set ir_supply_voltage  0.70
set ir_input_activity  0.5

# Placement
set place_density      0.70
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}
set scan_chains        4
set scan_chain_bits    {0 1 2 3}
set scan_chain_limit   1000

# Clock tree
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer    BUFx12_ASAP7_75t_L
set cts_max_skew       30
set clock_layers       M5-M6

# Routing
# Detailed routing starts only within 2% of the period of setup closure.
set signal_layers      M2-M6
set layer_adjustment   0.25
set hold_margin        5
set route_wns_floor    -18.5

# Crosstalk edits
# Rules that the named nets of xtalk_nets.tcl take before routing, at the
# layers' own widths. Clock nets run on M5 and M6, where tracks are free,
# and take three times the spacing. Data nets among the crowded lower
# layers would take twice; the list names none, since such rules pushed
# unlisted long nets onto longer routes (flow/tile_r3.mk). Hold repeaters
# are the flow's own hold buffer.
set xtalk_clock_rule    XTALK_CLOCK
set xtalk_clock_spacing *3
set xtalk_data_rule     XTALK_DATA
set xtalk_data_spacing  *2
set xtalk_hold_buffer   BUFx2_ASAP7_75t_L

# Finish
# Fill comes in each flavour in use, since each fills its own implant layer.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
