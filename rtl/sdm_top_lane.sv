// -----------------------------------------------------------------------------
// sdm_top_lane.sv : feeder and return registers of one lane
// -----------------------------------------------------------------------------
module sdm_top_lane
  import sdm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4*COORD_W-1:0]        r1_symbol,
  input  logic                        r1_valid,
  input  logic                        broadcast_we,
  input  logic [CFG_ADDR_W-1:0]       broadcast_addr,
  input  logic [CFG_DATA_W-1:0]       broadcast_wdata,
  input  logic                        broadcast_apply,
  output logic [4*COORD_W-1:0]        tile_symbol,
  output logic                        tile_symbol_valid,
  output logic                        tile_cfg_we,
  output logic [CFG_ADDR_W-1:0]       tile_cfg_addr,
  output logic [CFG_DATA_W-1:0]       tile_cfg_wdata,
  output logic                        tile_cfg_apply,
  input  logic [LABEL_W-1:0]          tile_decision,
  input  logic                        tile_decision_valid,
  input  logic [LLR_COUNT*LLR_W-1:0]  tile_llr,
  input  logic                        tile_llr_valid,
  output logic [LABEL_W-1:0]          r11_decision,
  output logic                        r11_valid,
  output logic [LLR_COUNT*LLR_W-1:0]  l1_llr,
  output logic                        l1_valid
);

  // North of the tile
  sdm_top_lane_feed u_feed (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .r1_symbol       (r1_symbol),
    .r1_valid        (r1_valid),
    .broadcast_we    (broadcast_we),
    .broadcast_addr  (broadcast_addr),
    .broadcast_wdata (broadcast_wdata),
    .broadcast_apply (broadcast_apply),
    .r2_symbol       (tile_symbol),
    .r2_valid        (tile_symbol_valid),
    .cfg_we          (tile_cfg_we),
    .cfg_addr        (tile_cfg_addr),
    .cfg_wdata       (tile_cfg_wdata),
    .cfg_apply       (tile_cfg_apply)
  );

  // South of the tile
  sdm_top_lane_return u_return (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .tile_decision       (tile_decision),
    .tile_decision_valid (tile_decision_valid),
    .tile_llr            (tile_llr),
    .tile_llr_valid      (tile_llr_valid),
    .r11_decision        (r11_decision),
    .r11_valid           (r11_valid),
    .l1_llr              (l1_llr),
    .l1_valid            (l1_valid)
  );

endmodule
