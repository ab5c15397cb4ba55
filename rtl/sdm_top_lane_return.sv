// -----------------------------------------------------------------------------
// sdm_top_lane_return.sv : decision and LLR registers behind a tile
// -----------------------------------------------------------------------------
module sdm_top_lane_return
  import sdm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LABEL_W-1:0]          tile_decision,
  input  logic                        tile_decision_valid,
  input  logic [LLR_COUNT*LLR_W-1:0]  tile_llr,
  input  logic                        tile_llr_valid,
  output logic [LABEL_W-1:0]          r11_decision,
  output logic                        r11_valid,
  output logic [LLR_COUNT*LLR_W-1:0]  l1_llr,
  output logic                        l1_valid
);

  logic r11_clk;
  logic l1_clk;

  // Valids
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r11_valid <= 1'b0;
      l1_valid  <= 1'b0;
    end else begin
      r11_valid <= tile_decision_valid;
      l1_valid  <= tile_llr_valid;
    end
  end

  // R11 decision
  sdm_clock_gate u_r11_gate (
    .clk         (clk_core),
    .enable      (tile_decision_valid),
    .test_enable (scan_en),
    .gated_clk   (r11_clk)
  );

  always_ff @(posedge r11_clk) begin
    r11_decision <= tile_decision;
  end

  // L1 LLRs
  sdm_clock_gate u_l1_gate (
    .clk         (clk_core),
    .enable      (tile_llr_valid),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_llr <= tile_llr;
  end

endmodule
