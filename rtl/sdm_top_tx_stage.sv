// -----------------------------------------------------------------------------
// sdm_top_tx_stage.sv : pass-through bus register stage
// -----------------------------------------------------------------------------
module sdm_top_tx_stage (
  input  logic         clk_core,
  input  logic [447:0] sample_in,
  output logic [447:0] sample_out
);

  logic [447:0] sample_stage;

  // The bus has no reset and no clock gate, so every sample moves on.
  always_ff @(posedge clk_core) begin
    sample_stage <= sample_in;
  end

  assign sample_out = sample_stage;

endmodule
