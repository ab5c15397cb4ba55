# -----------------------------------------------------------------------------
# settings.tcl : sdm_top_sg12_r3 layout settings by stage
# -----------------------------------------------------------------------------

# Design
set design_name           sdm_top
set netlist_file          build/sdm_top_sg12_r3/synth/sdm_top.v
set sdc_file              constraints/sdm_top_sg12.sdc
set pnr_threads           4
if {[info exists ::env(TOP_NETLIST)]} {
  set netlist_file $::env(TOP_NETLIST)
}

# Floorplan
set die_aspect            2.0      ;# width over height, wide sides north and south
set channel_width         10.0     ;# um between tile edges, both directions
set channel_width_max     12.0     ;# the specification's limit for a plain channel
set north_band_least      6.0      ;# um, stage A and the row-2 feeders
set south_band_least      10.0     ;# um, stage B, fabric domain, clock entry
set side_band_least       10.0     ;# um, west and east bands

# The speed grade is a drop-in for release 1.1, so the die and the bands
# are pinned at release 1.1's, not sized from the new netlist. The tile
# rows and columns follow from them by the same steps. The floorplan stops
# if a band's cells would need more than its pinned size.
set pinned_die            {395.280 197.640}
set pinned_bands          {north 6.480 south 10.260 west 23.328}
set band_utilization      0.30     ;# cells over a band's rows, the placement density
set macro_halo            1.08     ;# um of rows removed around tiles and SRAMs
set tap_master            TAPCELL_ASAP7_75t_L
set tap_distance          25.0     ;# um between taps in a row
set site_name             asap7sc7p5t
set lane_strip_height     2.16     ;# um of feeder rows above and below a tile
set region_type           EXCLUSIVE ;# the placer keeps other cells out of any region
set absorb_passes         6        ;# logic levels that join their unit
set absorb_net_pins       32       ;# wider nets say nothing of a unit

# Units by band, from the top RTL's instance map
# The reset distribution's later stages are left free, so that each
# lands between the synchronisers and the logic that it resets.
set band_units {
  north {u_tx_stage_a}
  south {u_tx_stage_b u_format u_broadcast u_reset.u_reset_sync_core u_reset.u_reset_sync_fab}
  west  {u_west}
  east  {u_llr_out}
  llr   {u_llr_buffer}
}

# Far stage of each reset branch, placed beside what it resets: branch
# i serves tile i and its lane, 8 the west band, 9 the south, 10 the east.
set reset_branch_groups {
  0 u_lane0.u_feed  1 u_lane1.u_feed  2 u_lane2.u_feed  3 u_lane3.u_feed
  4 u_lane4.u_feed  5 u_lane5.u_feed  6 u_lane6.u_feed  7 u_lane7.u_feed
  8 west  9 south  10 east
}

# Grid steps
set tile_step_x           0.432    ;# lcm of site width 0.054 and M5 pitch 0.048
set tile_step_y           0.540    ;# two rows, so row parity is kept
set sram_step_y           2.160    ;# lcm of row 0.27 and M4 pitch 0.048
set sram_step_x           0.048    ;# M5 pitch
set sram_offset_x         0.024    ;# M5 track offset 0.012 plus half a pin
set sram_pin_keepout      3.24     ;# um free of cells west of an SRAM
set end_cap_room          0.432    ;# um of row end left to the end caps

# Power grid
set rail_width            0.018    ;# M1 and M2 rails
set m5_strap_width        0.120
set m5_strap_pitch        5.400
set m6_strap_width        0.288
set m6_strap_pitch        5.400
set m7_strap_width        0.544
set m7_strap_pitch        10.800
set m7_strap_offset       2.000
set m6_m7_cut_pitch       0.078    ;# 32 nm cut plus the deck's 45 nm V6 spacing

# Pins
set pin_layer_vertical    M7       ;# north and south edges
set pin_layer_horizontal  M6       ;# west and east edges
set pin_corner_keepout    4.0      ;# um free of pins at each die corner
set strap_pin_clearance   0.360    ;# um from an M7 strap edge to a pin centre
set control_pin_step      3        ;# free slots per pin for the south controls

# Scan
# Chains of the top by clock port: first scan bit, chain count.
set scan_plan             {clk_core {32 7} clk_fab {39 1}}
set scan_chain_limit      1000
set scan_band_height      12.0     ;# um between the rows of a chain's snake
set scan_exclude          {u_reset.u_reset_sync_*}
set scan_swap_keep        {u_tile* *.u_macro}  ;# blocks and SRAMs, no flops of the top
set scan_last_exclude     {*.sync_stage1*}

# Placement
set sram_clock_gate       ICGx4_ASAP7_75t_L
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}
set place_density         0.30
set place_seed            1
set port_buffer_cell      BUFx2_ASAP7_75t_L
set port_repeaters        {BUF* INV* HB*}  ;# masters that count as a port's buffer

# Spare cells
# Groups of spare gates for metal-only ECOs stand beside the top's own
# logic: the AHB-Lite slave and format registers, the broadcaster, the
# feeders (west band and each lane's strip above its tile), the LLR
# buffer and its output registers. Each group entry is: name, unit, home
# (a band, the LLR slot above its SRAMs, or the rows above a lane's tile),
# part and parts (a unit with several groups is cut into parts by x).
# 18 groups of 10 gates make 180, about 1% of the 17,285 cells of the
# released top.
set spare_masters {}
foreach cell {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AO22x1 OA22x2 BUFx2 XOR2x1} {
  lappend spare_masters ${cell}_ASAP7_75t_L
}
set spare_tie_master      TIELOx1_ASAP7_75t_L
set spare_gates_per_tie   2        ;# release 1.2's 5 left 36 ties over laypnr's pin count (RSZ-9918)
set spare_flop_master     SDFHx1_ASAP7_75t_L
set spare_flop_domains    {ahb_0 clk_fab ahb_1 clk_fab}  ;# the AHB-Lite slave's groups; clk_core elsewhere
set spare_box_size        {12.096 4.320}  ;# um, a group's box: 28 tile steps by 16 rows
set spare_home_margin     1.08     ;# um kept off the macro halos and the die edge
set spare_groups {
  ahb_0        u_format.u_ahb_regs     south        0 2
  ahb_1        u_format.u_ahb_regs     south        1 2
  format_sync  u_format.u_format_sync  south        0 1
  broadcast_0  u_broadcast             south        0 2
  broadcast_1  u_broadcast             south        1 2
  west_0       u_west                  west         0 2
  west_1       u_west                  west         1 2
  feed_0       u_lane0.u_feed          above_tile0  0 1
  feed_1       u_lane1.u_feed          above_tile1  0 1
  feed_2       u_lane2.u_feed          above_tile2  0 1
  feed_3       u_lane3.u_feed          above_tile3  0 1
  feed_4       u_lane4.u_feed          above_tile4  0 1
  feed_5       u_lane5.u_feed          above_tile5  0 1
  feed_6       u_lane6.u_feed          above_tile6  0 1
  feed_7       u_lane7.u_feed          above_tile7  0 1
  llr_0        u_llr_buffer            llr_top      0 2
  llr_1        u_llr_buffer            llr_top      1 2
  llr_out      u_llr_out               east         0 1
}

# Clock tree
set clock_buffer_list     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer     BUFx12f_ASAP7_75t_L
set clock_trunk_buffer    BUFx12f_ASAP7_75t_L
set clock_max_skew        30       ;# ps
set hold_margin           5        ;# ps
set recover_setup_margin  40       ;# ps
set hold_buffer_percent   50       ;# cap on hold cells, share of all cells
set hold_cells            {HB4xp67_ASAP7_75t_L}  ;# one cell of the largest delay where release 1.2 strung HB3 and HB4
set sram_clock_advance    50       ;# ps before the register mean, the SRAM view's hold time
set tile_clock_tolerance  4.0      ;# ps, offset of a tile's mean left untrimmed
set tile_clock_rounds     3        ;# rounds of trims on the routed tree
set boundary_move_limit   15.0     ;# ps from its tile's mean, beyond which a register moves leaf
set boundary_move_radius  30.0     ;# um from a register to a leaf buffer that may take it
set boundary_leaf_fanout  64       ;# pins on a leaf net, the tree builder's own cap
set boundary_delay_buffer BUFx4_ASAP7_75t_L ;# clock delay for early boundary registers, 25 to 30 ps at SS

# Clock wire spacing
# Once the tree stands, the leaf nets, which the tree builder leaves on
# the default rule, get doubled spacing on M5 to M7, as its own rule
# gives the levels above them. From release 1.4's extraction, a leaf
# net on M6 at the default spacing carries about 0.14 fF/um of coupling
# against 0.06 fF/um for a net under the doubled spacing. Widths stay
# the layers' own, since M2 to M7 allow only a few widths. M1 to M4 keep
# the default: with doubled spacing there, the leaf wiring among the
# south band's registers left 6,810 route faults.
# The trunk nets keep the builder's doubled spacing on M1 to M6 and get
# four times the spacing on M7, over the tiles. Four times on M6 as well
# left 101 route markers and 13 shorts, most of them in the south band
# between the clock ports, where the format domain's gated clocks run
# along M6 beside the tx_out pins; on a 64 nm pitch it takes two tracks
# each side of a wire against one for the doubled rule.
# The named spans get four times the spacing on M6 and M7. They are the
# M6 spans of clk_core on the capture and reference branches of the
# paths that failed the crosstalk hold bound (attempts 1c and 4); there
# is no shielding command, so the spacing stands in for a shield.
set clock_leaf_rule       CLOCK_LEAF_SPACING
set clock_leaf_spacing    {M5:M7 *2}
set clock_builder_rule    CTS_NDR_0
set clock_trunk_rule      CLOCK_TRUNK_SPACING
set clock_trunk_spacing   {M1:M6 *2 M7 *4}
set clock_span_rule       CLOCK_SPAN_SPACING
set clock_span_spacing    {M1:M5 *2 M6:M7 *4}
set clock_span_nets       {
  clknet_2_1_0_clk_core clknet_3_3_0_clk_core clknet_4_3__f_clk_core
  clknet_6_5_0_clk_core clknet_7_6_0_clk_core clknet_8_6__f_clk_core
  clknet_leaf_37_clk_core clknet_3_0_0_clk_core clknet_6_0_0_clk_core
  clknet_7_0__f_clk_core clknet_8_0__f_clk_core
}

# Port hold cells on routed wires
# A port register under hold_trim_setup of setup slack may take a smaller
# first hold cell, from this list, while its hold at FF stays at
# hold_trim_floor: the hold margin and 10 ps for the next extraction.
set hold_trim_cells       {BUFx2_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set hold_trim_setup       60       ;# ps
set hold_trim_floor       15       ;# ps

# Crosstalk delay cells
# Pins, cells and bounds from scripts/r3/xtalk_delay_pins.py
set xtalk_delay_table     flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv

# Routing
# Signals on M2 to M7; M1 holds the cells' pins. Clocks from M4 up, since
# the tree reaches tile pins on M5 and crosses tiles on M7.
set signal_layers         M2-M7
set clock_layers          M4-M7
set layer_adjustment      0.15

# Finish
# Fillers of both flavours, since each fills gaps beside its own
# implant; decaps first, so that free rows hold charge.
set fill_cells            {}
foreach flavour {L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$flavour
  }
}
