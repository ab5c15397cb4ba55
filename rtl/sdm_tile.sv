// -----------------------------------------------------------------------------
// sdm_tile.sv : 4D soft demapper tile, one symbol a cycle
// -----------------------------------------------------------------------------
module sdm_tile
  import sdm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [23:0] sym_in,
  input  logic        sym_vld,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [9:0]  cfg_wdata,
  input  logic        cfg_apply,
  output logic [6:0]  dec_out,
  output logic        dec_vld,
  output logic [41:0] llr_out,
  output logic        llr_vld
);

  localparam int STAGES = 8;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset register
  // The pin lands on a flop like every other input, so the tile's logic
  // enters and leaves reset one cycle after rst_n.
  logic in_reset;

  always_ff @(posedge clk_core) begin
    in_reset <= !rst_n;
  end

  // Valid and token pipeline, never gated
  // stage_valid[n] and stage_token[n] travel with the symbol in Tn. The
  // token has no T7 copy, since the LLR shift loads as it enters T7.
  logic stage_valid [STAGES];
  logic stage_token [STAGES-1];

  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      for (int n = 0; n < STAGES; n++) begin
        stage_valid[n] <= 1'b0;
      end
      for (int n = 0; n < STAGES - 1; n++) begin
        stage_token[n] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= sym_vld;
      for (int n = 1; n < STAGES; n++) begin
        stage_valid[n] <= stage_valid[n-1];
      end
      stage_token[0] <= cfg_apply;
      for (int n = 1; n < STAGES - 1; n++) begin
        stage_token[n] <= stage_token[n-1];
      end
    end
  end

  // Format port registers, never gated
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_address;
  logic [CFG_DATA_W-1:0] cfg_data;

  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_we;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_address <= cfg_addr;
    cfg_data <= cfg_wdata;
  end

  // Stage clock gates
  // Each stage's data registers load only when a valid symbol enters them.
  // Data registers carry no reset, so these gates stay shut in reset.
  logic clk_t0;
  logic clk_t1;
  logic clk_t2;
  logic clk_t3;
  logic clk_t4;
  logic clk_t5;
  logic clk_t6;
  logic clk_t7;

  sdm_clock_gate u_gate_t0 (
    .clk         (clk_core),
    .enable      (sym_vld),
    .test_enable (scan_en),
    .gated_clk   (clk_t0)
  );

  sdm_clock_gate u_gate_t1 (
    .clk         (clk_core),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_t1)
  );

  sdm_clock_gate u_gate_t2 (
    .clk         (clk_core),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_t2)
  );

  sdm_clock_gate u_gate_t3 (
    .clk         (clk_core),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_t3)
  );

  sdm_clock_gate u_gate_t4 (
    .clk         (clk_core),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_t4)
  );

  sdm_clock_gate u_gate_t5 (
    .clk         (clk_core),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_t5)
  );

  sdm_clock_gate u_gate_t6 (
    .clk         (clk_core),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_t6)
  );

  sdm_clock_gate u_gate_t7 (
    .clk         (clk_core),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_t7)
  );

  // Format registers
  // Each active copy loads as the token enters the stage that reads it, so
  // the symbol that arrived with cfg_apply is the last one under the old
  // format and the next symbol is the first under the new one.
  logic [2*ALPHA_W-1:0] alphabet_x [POINTS];
  logic [2*ALPHA_W-1:0] alphabet_y [POINTS];
  logic [4:0]           pair [SLOTS];
  logic [2:0]           llr_shift;

  sdm_tile_format u_format (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .in_reset      (in_reset),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .load_alphabet (stage_token[0]),
    .load_pair     (stage_token[3]),
    .load_shift    (stage_token[6]),
    .alphabet_x    (alphabet_x),
    .alphabet_y    (alphabet_y),
    .pair          (pair),
    .llr_shift     (llr_shift)
  );

  // T0 to T2: input copies, magnitudes, point metrics
  logic [METRIC_W-1:0] metric_x [POINTS];
  logic [METRIC_W-1:0] metric_y [POINTS];

  sdm_tile_metric_array u_metric (
    .clk_t0       (clk_t0),
    .clk_t1       (clk_t1),
    .clk_t2       (clk_t2),
    .sym_in       (sym_in),
    .alphabet_x   (alphabet_x),
    .alphabet_y   (alphabet_y),
    .metric_x_out (metric_x),
    .metric_y_out (metric_y)
  );

  // T3: subset minima
  logic [METRIC_W-1:0] subset_min_x [SUBSETS];
  logic [METRIC_W-1:0] cond_min_x [SUBSETS][2][2];
  logic [1:0]          subset_index_x [SUBSETS];
  logic [METRIC_W-1:0] subset_min_y [SUBSETS];
  logic [METRIC_W-1:0] cond_min_y [SUBSETS][2][2];
  logic [1:0]          subset_index_y [SUBSETS];

  sdm_tile_subset_min u_subset_x (
    .clk              (clk_t3),
    .metric           (metric_x),
    .subset_min_out   (subset_min_x),
    .cond_min_out     (cond_min_x),
    .subset_index_out (subset_index_x)
  );

  sdm_tile_subset_min u_subset_y (
    .clk              (clk_t3),
    .metric           (metric_y),
    .subset_min_out   (subset_min_y),
    .cond_min_out     (cond_min_y),
    .subset_index_out (subset_index_y)
  );

  // T4: class-slot combiner
  logic [METRIC_W-1:0] class_sum_m [SLOTS];
  logic [METRIC_W-1:0] class_sum_cx [SLOTS][2][2];
  logic [METRIC_W-1:0] class_sum_cy [SLOTS][2][2];
  logic                slot_valid [SLOTS];
  logic [3:0]          slot_index [SLOTS];

  sdm_tile_combiner u_combiner (
    .clk              (clk_t4),
    .pair             (pair),
    .subset_min_x     (subset_min_x),
    .cond_min_x       (cond_min_x),
    .subset_index_x   (subset_index_x),
    .subset_min_y     (subset_min_y),
    .cond_min_y       (cond_min_y),
    .subset_index_y   (subset_index_y),
    .class_sum_m_out  (class_sum_m),
    .class_sum_cx_out (class_sum_cx),
    .class_sum_cy_out (class_sum_cy),
    .slot_valid_out   (slot_valid),
    .slot_index_out   (slot_index)
  );

  // T5 and T6: minimum trees and decision
  logic [METRIC_W:0]  llr_difference [LLR_COUNT];
  logic [LABEL_W-1:0] decision_label;

  sdm_tile_min_trees u_trees (
    .clk_t5             (clk_t5),
    .clk_t6             (clk_t6),
    .class_sum_m        (class_sum_m),
    .class_sum_cx       (class_sum_cx),
    .class_sum_cy       (class_sum_cy),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .llr_difference_out (llr_difference),
    .decision_label_out (decision_label)
  );

  // T7: rounding and output registers
  logic [LLR_W-1:0]   llr_value [LLR_COUNT];
  logic [LABEL_W-1:0] decision;

  sdm_tile_llr_round u_round (
    .clk            (clk_t7),
    .llr_shift      (llr_shift),
    .llr_difference (llr_difference),
    .decision_label (decision_label),
    .llr_value_out  (llr_value),
    .decision_out   (decision)
  );

  // Outputs, straight from T7 registers
  for (genvar k = 0; k < LLR_COUNT; k++) begin : llr_slice
    assign llr_out[LLR_W*k +: LLR_W] = llr_value[k];
  end

  assign dec_out = decision;
  assign dec_vld = stage_valid[STAGES-1];
  assign llr_vld = stage_valid[STAGES-1];

endmodule
