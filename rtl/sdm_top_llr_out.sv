// -----------------------------------------------------------------------------
// sdm_top_llr_out.sv : east band LLR output registers
// -----------------------------------------------------------------------------
module sdm_top_llr_out
  import sdm_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [LANES*LLR_COUNT*LLR_W-1:0]  read_llr,
  input  logic                              read_valid,
  input  logic                              read_frame_start,
  output logic [LANES*LLR_COUNT*LLR_W-1:0]  llr_out,
  output logic                              llr_vld,
  output logic                              llr_sof
);

  // Memory slices, first bit and width in the LLR word
  localparam int SLICE_LOW   [6] = '{0, 60, 120, 174, 228, 282};
  localparam int SLICE_WIDTH [6] = '{60, 60, 54, 54, 54, 54};

  logic output_enable;

  // The gates stay closed in reset. Reset clears llr_vld on the edge on
  // which the read register may still be valid, and llr_out must hold.
  assign output_enable = read_valid & rst_n;

  // Valid and start of frame
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      llr_vld <= 1'b0;
      llr_sof <= 1'b0;
    end else begin
      llr_vld <= read_valid;
      llr_sof <= read_frame_start;
    end
  end

  // LLRs, one gate per memory slice
  for (genvar memory = 0; memory < 6; memory++) begin : g_output_register

    localparam int LOW   = SLICE_LOW[memory];
    localparam int WIDTH = SLICE_WIDTH[memory];

    logic [WIDTH-1:0] output_slice;
    logic             output_clk;

    sdm_clock_gate u_output_gate (
      .clk         (clk_core),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_slice <= read_llr[LOW +: WIDTH];
    end

    assign llr_out[LOW +: WIDTH] = output_slice;

  end

endmodule
