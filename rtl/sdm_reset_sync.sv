// -----------------------------------------------------------------------------
// sdm_reset_sync.sv : reset synchroniser with test bypass
// -----------------------------------------------------------------------------
module sdm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_stage1;
  logic reset_stage2;

  // Asserted at once, released on the second clock edge. These two flops
  // are the only ones left out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // In test the pin drives the reset, so scan can control it. Written as
  // an AND-OR rather than a mux: a hazard-free mux keeps a consensus term
  // that leaves the raw pin live behind the synchroniser in functional mode.
  // Both forms agree in every reachable state, since a low pin clears
  // reset_stage2 at once.
  assign rst_n_sync = reset_stage2 | (test_mode & rst_n_async);

endmodule
