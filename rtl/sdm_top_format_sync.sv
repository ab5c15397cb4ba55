// -----------------------------------------------------------------------------
// sdm_top_format_sync.sv : format snapshot and clock-domain crossings
// -----------------------------------------------------------------------------
module sdm_top_format_sync
  import sdm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               clk_fab,
  input  logic                               rst_n_core,
  input  logic                               rst_n_fab,
  input  logic                               scan_en,
  input  logic [POINTS-1:0][2*ALPHA_W-1:0]   alpha_x,
  input  logic [POINTS-1:0][2*ALPHA_W-1:0]   alpha_y,
  input  logic [SLOTS-1:0][4:0]              pair,
  input  logic [2:0]                         llr_shift,
  input  logic                               apply_request_toggle,
  output logic                               snapshot_ack_sync,
  output logic                               apply_done_sync,
  output logic                               core_ready_sync,
  output logic                               frame_error_sync,
  input  logic                               frame_error_clear_toggle,
  input  logic                               broadcast_busy,
  input  logic                               broadcast_done,
  input  logic                               frame_restart,
  output logic                               snapshot_load,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_x,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_y,
  output logic [SLOTS-1:0][4:0]              snapshot_pair,
  output logic [2:0]                         snapshot_llr_shift
);

  logic apply_request_sync;
  logic apply_request_seen;
  logic snapshot_ack_toggle;
  logic apply_done_toggle;
  logic core_ready;
  logic frame_error;
  logic frame_error_clear_sync;
  logic frame_error_clear_seen;
  logic frame_error_clear;
  logic snapshot_clk;

  // Apply request into clk_core
  sdm_sync2 u_sync_apply_request (
    .clk      (clk_core),
    .rst_n    (rst_n_core),
    .async_in (apply_request_toggle),
    .sync_out (apply_request_sync)
  );

  // A request that meets a broadcast in progress is dropped. The register
  // interface cannot send one, because APPLY while BUSY gets ERROR.
  assign snapshot_load = (apply_request_sync ^ apply_request_seen) & ~broadcast_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n_core) begin
      apply_request_seen  <= 1'b0;
      snapshot_ack_toggle <= 1'b0;
      apply_done_toggle   <= 1'b0;
      core_ready          <= 1'b0;
    end else begin
      apply_request_seen <= apply_request_sync;
      core_ready         <= 1'b1;
      if (snapshot_load) begin
        snapshot_ack_toggle <= ~snapshot_ack_toggle;
      end
      if (broadcast_done) begin
        apply_done_toggle <= ~apply_done_toggle;
      end
    end
  end

  // Snapshot of all 363 format bits
  // The clk_fab registers are read here without synchronisers. They are held
  // from the APPLY write until the snapshot toggle returns, because format
  // writes wait in that time, so this is a qualified crossing.
  sdm_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_alpha_x   <= alpha_x;
    snapshot_alpha_y   <= alpha_y;
    snapshot_pair      <= pair;
    snapshot_llr_shift <= llr_shift;
  end

  // Frame error, sticky in clk_core
  sdm_sync2 u_sync_frame_error_clear (
    .clk      (clk_core),
    .rst_n    (rst_n_core),
    .async_in (frame_error_clear_toggle),
    .sync_out (frame_error_clear_sync)
  );

  assign frame_error_clear = frame_error_clear_sync ^ frame_error_clear_seen;

  // A new error in the cycle of a clear wins, so none is lost.
  always_ff @(posedge clk_core) begin
    if (!rst_n_core) begin
      frame_error_clear_seen <= 1'b0;
      frame_error            <= 1'b0;
    end else begin
      frame_error_clear_seen <= frame_error_clear_sync;
      frame_error            <= frame_restart | (frame_error & ~frame_error_clear);
    end
  end

  // Returns into clk_fab
  sdm_sync2 u_sync_snapshot_ack (
    .clk      (clk_fab),
    .rst_n    (rst_n_fab),
    .async_in (snapshot_ack_toggle),
    .sync_out (snapshot_ack_sync)
  );

  sdm_sync2 u_sync_apply_done (
    .clk      (clk_fab),
    .rst_n    (rst_n_fab),
    .async_in (apply_done_toggle),
    .sync_out (apply_done_sync)
  );

  // The core's reset state, so that BUSY reads 1 while the core is in reset
  sdm_sync2 u_sync_core_ready (
    .clk      (clk_fab),
    .rst_n    (rst_n_fab),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  sdm_sync2 u_sync_frame_error (
    .clk      (clk_fab),
    .rst_n    (rst_n_fab),
    .async_in (frame_error),
    .sync_out (frame_error_sync)
  );

endmodule
