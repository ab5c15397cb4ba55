// -----------------------------------------------------------------------------
// sdm_tile_combiner.sv : class-slot combiner, saturating sums per slot
// -----------------------------------------------------------------------------
module sdm_tile_combiner
  import sdm_pkg::*;
(
  input  logic                clk,
  input  logic [4:0]          pair [SLOTS],
  input  logic [METRIC_W-1:0] subset_min_x [SUBSETS],
  input  logic [METRIC_W-1:0] cond_min_x [SUBSETS][2][2],
  input  logic [1:0]          subset_index_x [SUBSETS],
  input  logic [METRIC_W-1:0] subset_min_y [SUBSETS],
  input  logic [METRIC_W-1:0] cond_min_y [SUBSETS][2][2],
  input  logic [1:0]          subset_index_y [SUBSETS],
  output logic [METRIC_W-1:0] class_sum_m_out [SLOTS],
  output logic [METRIC_W-1:0] class_sum_cx_out [SLOTS][2][2],
  output logic [METRIC_W-1:0] class_sum_cy_out [SLOTS][2][2],
  output logic                slot_valid_out [SLOTS],
  output logic [3:0]          slot_index_out [SLOTS]
);

  // Saturating sum
  // A slot that the pair table leaves out sums to the saturated value, so
  // that it never lowers a minimum and an empty set reads 2^W - 1.
  function automatic logic [METRIC_W-1:0] class_sum(
    input logic [METRIC_W-1:0] a,
    input logic [METRIC_W-1:0] b,
    input logic                excluded
  );
    logic [METRIC_W:0] total;
    total = {1'b0, a} + {1'b0, b};
    if (total[METRIC_W] || excluded) begin
      return '1;
    end
    return total[METRIC_W-1:0];
  endfunction

  logic [METRIC_W-1:0] next_m [SLOTS];
  logic [METRIC_W-1:0] next_cx [SLOTS][2][2];
  logic [METRIC_W-1:0] next_cy [SLOTS][2][2];
  logic                next_valid [SLOTS];
  logic [3:0]          next_index [SLOTS];

  // Pair-table selection and sums
  // Pair word {valid, sX[1:0], sY[1:0]}.
  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      logic                excluded;
      logic [1:0]          select_x;
      logic [1:0]          select_y;
      logic [METRIC_W-1:0] min_x;
      logic [METRIC_W-1:0] min_y;

      excluded = !pair[c][4];
      select_x = pair[c][3:2];
      select_y = pair[c][1:0];
      min_x = subset_min_x[select_x];
      min_y = subset_min_y[select_y];

      next_m[c] = class_sum(min_x, min_y, excluded);
      for (int j = 0; j < 2; j++) begin
        for (int v = 0; v < 2; v++) begin
          next_cx[c][j][v] = class_sum(cond_min_x[select_x][j][v], min_y, excluded);
          next_cy[c][j][v] = class_sum(min_x, cond_min_y[select_y][j][v], excluded);
        end
      end

      next_valid[c] = pair[c][4];
      next_index[c] = {subset_index_x[select_x], subset_index_y[select_y]};
    end
  end

  // T4 registers, bit-slice placed
  logic [METRIC_W-1:0] class_sum_m [SLOTS];
  logic [METRIC_W-1:0] class_sum_cx [SLOTS][2][2];
  logic [METRIC_W-1:0] class_sum_cy [SLOTS][2][2];
  logic [SLOTS-1:0]    slot_valid;
  logic [3:0]          slot_index [SLOTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      class_sum_m[c] <= next_m[c];
      slot_valid[c] <= next_valid[c];
      slot_index[c] <= next_index[c];
      for (int j = 0; j < 2; j++) begin
        for (int v = 0; v < 2; v++) begin
          class_sum_cx[c][j][v] <= next_cx[c][j][v];
          class_sum_cy[c][j][v] <= next_cy[c][j][v];
        end
      end
    end
  end

  assign class_sum_m_out = class_sum_m;
  assign class_sum_cx_out = class_sum_cx;
  assign class_sum_cy_out = class_sum_cy;
  assign slot_index_out = slot_index;

  // Valid bits, copied one by one
  // The valids are a packed vector copied by index, because a whole copy of
  // an unpacked array of single bits pairs slot 0 with the high bit in
  // sign-off's register matching.
  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      slot_valid_out[c] = slot_valid[c];
    end
  end

endmodule
