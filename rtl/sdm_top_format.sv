// -----------------------------------------------------------------------------
// sdm_top_format.sv : fabric domain, format registers and crossings
// -----------------------------------------------------------------------------
module sdm_top_format
  import sdm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               clk_fab,
  input  logic                               rst_n_core,
  input  logic                               rst_n_fab,
  input  logic                               scan_en,
  input  logic                               hsel,
  input  logic [11:0]                        haddr,
  input  logic [1:0]                         htrans,
  input  logic                               hwrite,
  input  logic [2:0]                         hsize,
  input  logic                               hready,
  input  logic [31:0]                        hwdata,
  output logic                               hreadyout,
  output logic                               hresp,
  output logic [31:0]                        hrdata,
  input  logic                               broadcast_busy,
  input  logic                               broadcast_done,
  input  logic                               frame_restart,
  output logic                               snapshot_load,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_x,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_y,
  output logic [SLOTS-1:0][4:0]              snapshot_pair,
  output logic [2:0]                         snapshot_llr_shift
);

  logic [POINTS-1:0][2*ALPHA_W-1:0] alpha_x;
  logic [POINTS-1:0][2*ALPHA_W-1:0] alpha_y;
  logic [SLOTS-1:0][4:0]            pair;
  logic [2:0]                       llr_shift;
  logic                             apply_request_toggle;
  logic                             snapshot_ack_sync;
  logic                             apply_done_sync;
  logic                             core_ready_sync;
  logic                             frame_error_sync;
  logic                             frame_error_clear_toggle;

  // Register interface, clk_fab
  sdm_top_ahb_regs u_ahb_regs (
    .clk_fab                  (clk_fab),
    .rst_n                    (rst_n_fab),
    .scan_en                  (scan_en),
    .hsel                     (hsel),
    .haddr                    (haddr),
    .htrans                   (htrans),
    .hwrite                   (hwrite),
    .hsize                    (hsize),
    .hready                   (hready),
    .hwdata                   (hwdata),
    .hreadyout                (hreadyout),
    .hresp                    (hresp),
    .hrdata                   (hrdata),
    .alpha_x                  (alpha_x),
    .alpha_y                  (alpha_y),
    .pair                     (pair),
    .llr_shift                (llr_shift),
    .apply_request_toggle     (apply_request_toggle),
    .snapshot_ack_sync        (snapshot_ack_sync),
    .apply_done_sync          (apply_done_sync),
    .core_ready_sync          (core_ready_sync),
    .frame_error_sync         (frame_error_sync),
    .frame_error_clear_toggle (frame_error_clear_toggle)
  );

  // Crossings and core-side snapshot
  sdm_top_format_sync u_format_sync (
    .clk_core                 (clk_core),
    .clk_fab                  (clk_fab),
    .rst_n_core               (rst_n_core),
    .rst_n_fab                (rst_n_fab),
    .scan_en                  (scan_en),
    .alpha_x                  (alpha_x),
    .alpha_y                  (alpha_y),
    .pair                     (pair),
    .llr_shift                (llr_shift),
    .apply_request_toggle     (apply_request_toggle),
    .snapshot_ack_sync        (snapshot_ack_sync),
    .apply_done_sync          (apply_done_sync),
    .core_ready_sync          (core_ready_sync),
    .frame_error_sync         (frame_error_sync),
    .frame_error_clear_toggle (frame_error_clear_toggle),
    .broadcast_busy           (broadcast_busy),
    .broadcast_done           (broadcast_done),
    .frame_restart            (frame_restart),
    .snapshot_load            (snapshot_load),
    .snapshot_alpha_x         (snapshot_alpha_x),
    .snapshot_alpha_y         (snapshot_alpha_y),
    .snapshot_pair            (snapshot_pair),
    .snapshot_llr_shift       (snapshot_llr_shift)
  );

endmodule
