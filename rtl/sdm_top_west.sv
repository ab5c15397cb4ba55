// -----------------------------------------------------------------------------
// sdm_top_west.sv : west band symbol and decision registers
// -----------------------------------------------------------------------------
module sdm_top_west
  import sdm_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0][4*COORD_W-1:0]     sym_in,
  input  logic                                sym_vld,
  input  logic                                sym_sof,
  output logic [LANES-1:0][4*COORD_W-1:0]     r1_symbol,
  output logic                                r1_valid,
  output logic                                r1_frame_start,
  input  logic [LANES-1:0][LABEL_W-1:0]       r11_decision,
  input  logic [LANES-1:0]                    r11_valid,
  output logic [LANES-1:0][LABEL_W-1:0]       dec_out,
  output logic                                dec_vld
);

  logic [LANES-1:0] r1_clk;
  logic [LANES-1:0] r12_clk;
  logic [LANES-1:0] r12_enable;

  // The R12 gates stay closed in reset. Reset clears dec_vld on the edge on
  // which R11 may still be valid, and dec_out must hold from that edge on.
  assign r12_enable = r11_valid & {LANES{rst_n}};

  // R1 valid and frame start
  // A start of frame counts only on a valid cycle, and nothing is taken in
  // while the west branch is in reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r1_valid       <= 1'b0;
      r1_frame_start <= 1'b0;
    end else begin
      r1_valid       <= sym_vld;
      r1_frame_start <= sym_vld & sym_sof;
    end
  end

  // R12 valid, from lane 0; every lane's valid is the same
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dec_vld <= 1'b0;
    end else begin
      dec_vld <= r11_valid[0];
    end
  end

  // Per-lane data registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [4*COORD_W-1:0] r1_lane_symbol;
    logic [LABEL_W-1:0]   r12_lane_decision;

    // R1 symbol
    sdm_clock_gate u_r1_gate (
      .clk         (clk_core),
      .enable      (sym_vld),
      .test_enable (scan_en),
      .gated_clk   (r1_clk[lane])
    );

    always_ff @(posedge r1_clk[lane]) begin
      r1_lane_symbol <= sym_in[lane];
    end

    assign r1_symbol[lane] = r1_lane_symbol;

    // R12 decision
    sdm_clock_gate u_r12_gate (
      .clk         (clk_core),
      .enable      (r12_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (r12_clk[lane])
    );

    always_ff @(posedge r12_clk[lane]) begin
      r12_lane_decision <= r11_decision[lane];
    end

    assign dec_out[lane] = r12_lane_decision;

  end

endmodule
