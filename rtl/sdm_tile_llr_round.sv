// -----------------------------------------------------------------------------
// sdm_tile_llr_round.sv : LLR rounding and saturation, T7 output registers
// -----------------------------------------------------------------------------
module sdm_tile_llr_round
  import sdm_pkg::*;
(
  input  logic               clk,
  input  logic [2:0]         llr_shift,
  input  logic [METRIC_W:0]  llr_difference [LLR_COUNT],
  input  logic [LABEL_W-1:0] decision_label,
  output logic [LLR_W-1:0]   llr_value_out [LLR_COUNT],
  output logic [LABEL_W-1:0] decision_out
);

  localparam int DOUBLE_W = METRIC_W + 2;
  localparam int ROUND_W = DOUBLE_W + 1;
  localparam logic signed [ROUND_W-1:0] LLR_MAX = ROUND_W'(2**(LLR_W-1) - 1);
  localparam logic signed [ROUND_W-1:0] LLR_MIN = ROUND_W'(-(2**(LLR_W-1)));

  // Round half up, then saturate to 6 bits
  // floor((x + 2^(S-1)) / 2^S) equals ((2x >>> S) + 1) >>> 1 for every S
  // from 0 to 7, so the shift needs no special case for S = 0.
  function automatic logic [LLR_W-1:0] round_llr(
    input logic [METRIC_W:0] difference,
    input logic [2:0]        shift
  );
    logic signed [DOUBLE_W-1:0] doubled;
    logic signed [DOUBLE_W-1:0] shifted;
    logic signed [ROUND_W-1:0]  incremented;
    logic signed [ROUND_W-1:0]  rounded;
    doubled = {difference, 1'b0};
    shifted = doubled >>> shift;
    incremented = {shifted[DOUBLE_W-1], shifted} + ROUND_W'(1);
    rounded = incremented >>> 1;
    if (rounded > LLR_MAX) begin
      return LLR_MAX[LLR_W-1:0];
    end
    if (rounded < LLR_MIN) begin
      return LLR_MIN[LLR_W-1:0];
    end
    return rounded[LLR_W-1:0];
  endfunction

  // T7 registers, the tile's outputs
  logic [LLR_W-1:0]   llr_value [LLR_COUNT];
  logic [LABEL_W-1:0] decision;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LLR_COUNT; k++) begin
      llr_value[k] <= round_llr(llr_difference[k], llr_shift);
    end
    decision <= decision_label;
  end

  assign llr_value_out = llr_value;
  assign decision_out = decision;

endmodule
