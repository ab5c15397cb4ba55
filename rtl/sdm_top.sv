// -----------------------------------------------------------------------------
// sdm_top.sv : Rigaudon-SDM soft demapper block
// -----------------------------------------------------------------------------
module sdm_top
  import sdm_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fab,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // The top's own chains, bits 32 to 39, are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]   scan_out,
  input  logic [191:0]  sym_in,
  input  logic          sym_vld,
  input  logic          sym_sof,
  output logic [55:0]   dec_out,
  output logic          dec_vld,
  output logic [335:0]  llr_out,
  output logic          llr_vld,
  output logic          llr_sof,
  input  logic [447:0]  tx_in,
  output logic [447:0]  tx_out,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata
);

  // Resets
  logic             rst_n_fab;
  logic [LANES-1:0] rst_n_lane;
  logic             rst_n_west;
  logic             rst_n_south;
  logic             rst_n_east;

  // West band
  logic [LANES-1:0][4*COORD_W-1:0] r1_symbol;
  logic                            r1_valid;
  logic                            r1_frame_start;
  logic [LANES-1:0][LABEL_W-1:0]   r11_decision;
  logic [LANES-1:0]                r11_valid;

  // Format snapshot and broadcast
  logic                             snapshot_load;
  logic [POINTS-1:0][2*ALPHA_W-1:0] snapshot_alpha_x;
  logic [POINTS-1:0][2*ALPHA_W-1:0] snapshot_alpha_y;
  logic [SLOTS-1:0][4:0]            snapshot_pair;
  logic [2:0]                       snapshot_llr_shift;
  logic                             broadcast_busy;
  logic                             broadcast_done;
  logic                             broadcast_we;
  logic [CFG_ADDR_W-1:0]            broadcast_addr;
  logic [CFG_DATA_W-1:0]            broadcast_wdata;
  logic                             broadcast_apply;

  // Tile ports
  logic [LANES-1:0][4*COORD_W-1:0]       tile_symbol;
  logic [LANES-1:0]                      tile_symbol_valid;
  logic [LANES-1:0]                      tile_cfg_we;
  logic [LANES-1:0][CFG_ADDR_W-1:0]      tile_cfg_addr;
  logic [LANES-1:0][CFG_DATA_W-1:0]      tile_cfg_wdata;
  logic [LANES-1:0]                      tile_cfg_apply;
  logic [LANES-1:0][LABEL_W-1:0]         tile_decision;
  logic [LANES-1:0]                      tile_decision_valid;
  logic [LANES-1:0][LLR_COUNT*LLR_W-1:0] tile_llr;
  logic [LANES-1:0]                      tile_llr_valid;

  // LLR path
  logic [LANES-1:0][LLR_COUNT*LLR_W-1:0] l1_llr;
  logic [LANES-1:0]                      l1_valid;
  logic [LANES*LLR_COUNT*LLR_W-1:0]      read_llr;
  logic                                  read_valid;
  logic                                  read_frame_start;
  logic                                  frame_restart;

  // Reset synchronisers and distribution
  sdm_top_reset u_reset (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_fab   (rst_n_fab),
    .rst_n_lane  (rst_n_lane),
    .rst_n_west  (rst_n_west),
    .rst_n_south (rst_n_south),
    .rst_n_east  (rst_n_east)
  );

  // Pass-through bus, north and south bands
  logic [447:0] tx_stage_a;

  sdm_top_tx_stage u_tx_stage_a (
    .clk_core   (clk_core),
    .sample_in  (tx_in),
    .sample_out (tx_stage_a)
  );

  sdm_top_tx_stage u_tx_stage_b (
    .clk_core   (clk_core),
    .sample_in  (tx_stage_a),
    .sample_out (tx_out)
  );

  // West band, R1 and R12
  sdm_top_west u_west (
    .clk_core       (clk_core),
    .rst_n          (rst_n_west),
    .scan_en        (scan_en),
    .sym_in         (sym_in),
    .sym_vld        (sym_vld),
    .sym_sof        (sym_sof),
    .r1_symbol      (r1_symbol),
    .r1_valid       (r1_valid),
    .r1_frame_start (r1_frame_start),
    .r11_decision   (r11_decision),
    .r11_valid      (r11_valid),
    .dec_out        (dec_out),
    .dec_vld        (dec_vld)
  );

  // Fabric domain and crossings, south band
  sdm_top_format u_format (
    .clk_core           (clk_core),
    .clk_fab            (clk_fab),
    .rst_n_core         (rst_n_south),
    .rst_n_fab          (rst_n_fab),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .broadcast_busy     (broadcast_busy),
    .broadcast_done     (broadcast_done),
    .frame_restart      (frame_restart),
    .snapshot_load      (snapshot_load),
    .snapshot_alpha_x   (snapshot_alpha_x),
    .snapshot_alpha_y   (snapshot_alpha_y),
    .snapshot_pair      (snapshot_pair),
    .snapshot_llr_shift (snapshot_llr_shift)
  );

  // Format broadcaster, south band
  sdm_top_broadcast u_broadcast (
    .clk_core           (clk_core),
    .rst_n              (rst_n_south),
    .scan_en            (scan_en),
    .snapshot_load      (snapshot_load),
    .snapshot_alpha_x   (snapshot_alpha_x),
    .snapshot_alpha_y   (snapshot_alpha_y),
    .snapshot_pair      (snapshot_pair),
    .snapshot_llr_shift (snapshot_llr_shift),
    .broadcast_busy     (broadcast_busy),
    .broadcast_done     (broadcast_done),
    .broadcast_we       (broadcast_we),
    .broadcast_addr     (broadcast_addr),
    .broadcast_wdata    (broadcast_wdata),
    .broadcast_apply    (broadcast_apply)
  );

  // Lane 0
  sdm_top_lane u_lane0 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[0]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[0]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[0]),
    .tile_symbol_valid   (tile_symbol_valid[0]),
    .tile_cfg_we         (tile_cfg_we[0]),
    .tile_cfg_addr       (tile_cfg_addr[0]),
    .tile_cfg_wdata      (tile_cfg_wdata[0]),
    .tile_cfg_apply      (tile_cfg_apply[0]),
    .tile_decision       (tile_decision[0]),
    .tile_decision_valid (tile_decision_valid[0]),
    .tile_llr            (tile_llr[0]),
    .tile_llr_valid      (tile_llr_valid[0]),
    .r11_decision        (r11_decision[0]),
    .r11_valid           (r11_valid[0]),
    .l1_llr              (l1_llr[0]),
    .l1_valid            (l1_valid[0])
  );

  sdm_tile u_tile0 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .sym_in    (tile_symbol[0]),
    .sym_vld   (tile_symbol_valid[0]),
    .cfg_we    (tile_cfg_we[0]),
    .cfg_addr  (tile_cfg_addr[0]),
    .cfg_wdata (tile_cfg_wdata[0]),
    .cfg_apply (tile_cfg_apply[0]),
    .dec_out   (tile_decision[0]),
    .dec_vld   (tile_decision_valid[0]),
    .llr_out   (tile_llr[0]),
    .llr_vld   (tile_llr_valid[0])
  );

  // Lane 1
  sdm_top_lane u_lane1 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[1]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[1]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[1]),
    .tile_symbol_valid   (tile_symbol_valid[1]),
    .tile_cfg_we         (tile_cfg_we[1]),
    .tile_cfg_addr       (tile_cfg_addr[1]),
    .tile_cfg_wdata      (tile_cfg_wdata[1]),
    .tile_cfg_apply      (tile_cfg_apply[1]),
    .tile_decision       (tile_decision[1]),
    .tile_decision_valid (tile_decision_valid[1]),
    .tile_llr            (tile_llr[1]),
    .tile_llr_valid      (tile_llr_valid[1]),
    .r11_decision        (r11_decision[1]),
    .r11_valid           (r11_valid[1]),
    .l1_llr              (l1_llr[1]),
    .l1_valid            (l1_valid[1])
  );

  sdm_tile u_tile1 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .sym_in    (tile_symbol[1]),
    .sym_vld   (tile_symbol_valid[1]),
    .cfg_we    (tile_cfg_we[1]),
    .cfg_addr  (tile_cfg_addr[1]),
    .cfg_wdata (tile_cfg_wdata[1]),
    .cfg_apply (tile_cfg_apply[1]),
    .dec_out   (tile_decision[1]),
    .dec_vld   (tile_decision_valid[1]),
    .llr_out   (tile_llr[1]),
    .llr_vld   (tile_llr_valid[1])
  );

  // Lane 2
  sdm_top_lane u_lane2 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[2]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[2]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[2]),
    .tile_symbol_valid   (tile_symbol_valid[2]),
    .tile_cfg_we         (tile_cfg_we[2]),
    .tile_cfg_addr       (tile_cfg_addr[2]),
    .tile_cfg_wdata      (tile_cfg_wdata[2]),
    .tile_cfg_apply      (tile_cfg_apply[2]),
    .tile_decision       (tile_decision[2]),
    .tile_decision_valid (tile_decision_valid[2]),
    .tile_llr            (tile_llr[2]),
    .tile_llr_valid      (tile_llr_valid[2]),
    .r11_decision        (r11_decision[2]),
    .r11_valid           (r11_valid[2]),
    .l1_llr              (l1_llr[2]),
    .l1_valid            (l1_valid[2])
  );

  sdm_tile u_tile2 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .sym_in    (tile_symbol[2]),
    .sym_vld   (tile_symbol_valid[2]),
    .cfg_we    (tile_cfg_we[2]),
    .cfg_addr  (tile_cfg_addr[2]),
    .cfg_wdata (tile_cfg_wdata[2]),
    .cfg_apply (tile_cfg_apply[2]),
    .dec_out   (tile_decision[2]),
    .dec_vld   (tile_decision_valid[2]),
    .llr_out   (tile_llr[2]),
    .llr_vld   (tile_llr_valid[2])
  );

  // Lane 3
  sdm_top_lane u_lane3 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[3]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[3]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[3]),
    .tile_symbol_valid   (tile_symbol_valid[3]),
    .tile_cfg_we         (tile_cfg_we[3]),
    .tile_cfg_addr       (tile_cfg_addr[3]),
    .tile_cfg_wdata      (tile_cfg_wdata[3]),
    .tile_cfg_apply      (tile_cfg_apply[3]),
    .tile_decision       (tile_decision[3]),
    .tile_decision_valid (tile_decision_valid[3]),
    .tile_llr            (tile_llr[3]),
    .tile_llr_valid      (tile_llr_valid[3]),
    .r11_decision        (r11_decision[3]),
    .r11_valid           (r11_valid[3]),
    .l1_llr              (l1_llr[3]),
    .l1_valid            (l1_valid[3])
  );

  sdm_tile u_tile3 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .sym_in    (tile_symbol[3]),
    .sym_vld   (tile_symbol_valid[3]),
    .cfg_we    (tile_cfg_we[3]),
    .cfg_addr  (tile_cfg_addr[3]),
    .cfg_wdata (tile_cfg_wdata[3]),
    .cfg_apply (tile_cfg_apply[3]),
    .dec_out   (tile_decision[3]),
    .dec_vld   (tile_decision_valid[3]),
    .llr_out   (tile_llr[3]),
    .llr_vld   (tile_llr_valid[3])
  );

  // Lane 4
  sdm_top_lane u_lane4 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[4]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[4]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[4]),
    .tile_symbol_valid   (tile_symbol_valid[4]),
    .tile_cfg_we         (tile_cfg_we[4]),
    .tile_cfg_addr       (tile_cfg_addr[4]),
    .tile_cfg_wdata      (tile_cfg_wdata[4]),
    .tile_cfg_apply      (tile_cfg_apply[4]),
    .tile_decision       (tile_decision[4]),
    .tile_decision_valid (tile_decision_valid[4]),
    .tile_llr            (tile_llr[4]),
    .tile_llr_valid      (tile_llr_valid[4]),
    .r11_decision        (r11_decision[4]),
    .r11_valid           (r11_valid[4]),
    .l1_llr              (l1_llr[4]),
    .l1_valid            (l1_valid[4])
  );

  sdm_tile u_tile4 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .sym_in    (tile_symbol[4]),
    .sym_vld   (tile_symbol_valid[4]),
    .cfg_we    (tile_cfg_we[4]),
    .cfg_addr  (tile_cfg_addr[4]),
    .cfg_wdata (tile_cfg_wdata[4]),
    .cfg_apply (tile_cfg_apply[4]),
    .dec_out   (tile_decision[4]),
    .dec_vld   (tile_decision_valid[4]),
    .llr_out   (tile_llr[4]),
    .llr_vld   (tile_llr_valid[4])
  );

  // Lane 5
  sdm_top_lane u_lane5 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[5]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[5]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[5]),
    .tile_symbol_valid   (tile_symbol_valid[5]),
    .tile_cfg_we         (tile_cfg_we[5]),
    .tile_cfg_addr       (tile_cfg_addr[5]),
    .tile_cfg_wdata      (tile_cfg_wdata[5]),
    .tile_cfg_apply      (tile_cfg_apply[5]),
    .tile_decision       (tile_decision[5]),
    .tile_decision_valid (tile_decision_valid[5]),
    .tile_llr            (tile_llr[5]),
    .tile_llr_valid      (tile_llr_valid[5]),
    .r11_decision        (r11_decision[5]),
    .r11_valid           (r11_valid[5]),
    .l1_llr              (l1_llr[5]),
    .l1_valid            (l1_valid[5])
  );

  sdm_tile u_tile5 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .sym_in    (tile_symbol[5]),
    .sym_vld   (tile_symbol_valid[5]),
    .cfg_we    (tile_cfg_we[5]),
    .cfg_addr  (tile_cfg_addr[5]),
    .cfg_wdata (tile_cfg_wdata[5]),
    .cfg_apply (tile_cfg_apply[5]),
    .dec_out   (tile_decision[5]),
    .dec_vld   (tile_decision_valid[5]),
    .llr_out   (tile_llr[5]),
    .llr_vld   (tile_llr_valid[5])
  );

  // Lane 6
  sdm_top_lane u_lane6 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[6]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[6]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[6]),
    .tile_symbol_valid   (tile_symbol_valid[6]),
    .tile_cfg_we         (tile_cfg_we[6]),
    .tile_cfg_addr       (tile_cfg_addr[6]),
    .tile_cfg_wdata      (tile_cfg_wdata[6]),
    .tile_cfg_apply      (tile_cfg_apply[6]),
    .tile_decision       (tile_decision[6]),
    .tile_decision_valid (tile_decision_valid[6]),
    .tile_llr            (tile_llr[6]),
    .tile_llr_valid      (tile_llr_valid[6]),
    .r11_decision        (r11_decision[6]),
    .r11_valid           (r11_valid[6]),
    .l1_llr              (l1_llr[6]),
    .l1_valid            (l1_valid[6])
  );

  sdm_tile u_tile6 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .sym_in    (tile_symbol[6]),
    .sym_vld   (tile_symbol_valid[6]),
    .cfg_we    (tile_cfg_we[6]),
    .cfg_addr  (tile_cfg_addr[6]),
    .cfg_wdata (tile_cfg_wdata[6]),
    .cfg_apply (tile_cfg_apply[6]),
    .dec_out   (tile_decision[6]),
    .dec_vld   (tile_decision_valid[6]),
    .llr_out   (tile_llr[6]),
    .llr_vld   (tile_llr_valid[6])
  );

  // Lane 7
  sdm_top_lane u_lane7 (
    .clk_core            (clk_core),
    .rst_n               (rst_n_lane[7]),
    .scan_en             (scan_en),
    .r1_symbol           (r1_symbol[7]),
    .r1_valid            (r1_valid),
    .broadcast_we        (broadcast_we),
    .broadcast_addr      (broadcast_addr),
    .broadcast_wdata     (broadcast_wdata),
    .broadcast_apply     (broadcast_apply),
    .tile_symbol         (tile_symbol[7]),
    .tile_symbol_valid   (tile_symbol_valid[7]),
    .tile_cfg_we         (tile_cfg_we[7]),
    .tile_cfg_addr       (tile_cfg_addr[7]),
    .tile_cfg_wdata      (tile_cfg_wdata[7]),
    .tile_cfg_apply      (tile_cfg_apply[7]),
    .tile_decision       (tile_decision[7]),
    .tile_decision_valid (tile_decision_valid[7]),
    .tile_llr            (tile_llr[7]),
    .tile_llr_valid      (tile_llr_valid[7]),
    .r11_decision        (r11_decision[7]),
    .r11_valid           (r11_valid[7]),
    .l1_llr              (l1_llr[7]),
    .l1_valid            (l1_valid[7])
  );

  sdm_tile u_tile7 (
    .clk_core  (clk_core),
    .rst_n     (rst_n_lane[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .sym_in    (tile_symbol[7]),
    .sym_vld   (tile_symbol_valid[7]),
    .cfg_we    (tile_cfg_we[7]),
    .cfg_addr  (tile_cfg_addr[7]),
    .cfg_wdata (tile_cfg_wdata[7]),
    .cfg_apply (tile_cfg_apply[7]),
    .dec_out   (tile_decision[7]),
    .dec_vld   (tile_decision_valid[7]),
    .llr_out   (tile_llr[7]),
    .llr_vld   (tile_llr_valid[7])
  );

  // LLR buffer, with its six memories
  sdm_top_llr_buffer u_llr_buffer (
    .clk_core         (clk_core),
    .rst_n            (rst_n_east),
    .scan_en          (scan_en),
    .r1_valid         (r1_valid),
    .r1_frame_start   (r1_frame_start),
    .l1_llr           (l1_llr),
    .l1_valid         (l1_valid),
    .read_llr         (read_llr),
    .read_valid       (read_valid),
    .read_frame_start (read_frame_start),
    .frame_restart    (frame_restart)
  );

  // East band output registers
  sdm_top_llr_out u_llr_out (
    .clk_core         (clk_core),
    .rst_n            (rst_n_east),
    .scan_en          (scan_en),
    .read_llr         (read_llr),
    .read_valid       (read_valid),
    .read_frame_start (read_frame_start),
    .llr_out          (llr_out),
    .llr_vld          (llr_vld),
    .llr_sof          (llr_sof)
  );

  // The top's own scan outputs stay 0 until the layout stitches its chains
  assign scan_out[39:32] = '0;

endmodule
