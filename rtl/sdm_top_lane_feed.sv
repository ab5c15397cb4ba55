// -----------------------------------------------------------------------------
// sdm_top_lane_feed.sv : symbol and format registers ahead of a tile
// -----------------------------------------------------------------------------
module sdm_top_lane_feed
  import sdm_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4*COORD_W-1:0]  r1_symbol,
  input  logic                  r1_valid,
  input  logic                  broadcast_we,
  input  logic [CFG_ADDR_W-1:0] broadcast_addr,
  input  logic [CFG_DATA_W-1:0] broadcast_wdata,
  input  logic                  broadcast_apply,
  output logic [4*COORD_W-1:0]  r2_symbol,
  output logic                  r2_valid,
  output logic                  cfg_we,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_apply
);

  logic r2_clk;
  logic cfg_clk;

  // Valid, write strobe and apply token
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r2_valid  <= 1'b0;
      cfg_we    <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      r2_valid  <= r1_valid;
      cfg_we    <= broadcast_we;
      cfg_apply <= broadcast_apply;
    end
  end

  // R2 symbol
  sdm_clock_gate u_r2_gate (
    .clk         (clk_core),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_symbol <= r1_symbol;
  end

  // Format word
  sdm_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (broadcast_we),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr  <= broadcast_addr;
    cfg_wdata <= broadcast_wdata;
  end

endmodule
