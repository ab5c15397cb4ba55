// -----------------------------------------------------------------------------
// sdm_tile_min_trees.sv : joint max-log minimum trees and decision, T5 and T6
// -----------------------------------------------------------------------------
module sdm_tile_min_trees
  import sdm_pkg::*;
(
  input  logic                clk_t5,
  input  logic                clk_t6,
  input  logic [METRIC_W-1:0] class_sum_m [SLOTS],
  input  logic [METRIC_W-1:0] class_sum_cx [SLOTS][2][2],
  input  logic [METRIC_W-1:0] class_sum_cy [SLOTS][2][2],
  input  logic                slot_valid [SLOTS],
  input  logic [3:0]          slot_index [SLOTS],
  output logic [METRIC_W:0]   llr_difference_out [LLR_COUNT],
  output logic [LABEL_W-1:0]  decision_label_out
);

  localparam int KEY_W = METRIC_W + 1;

  function automatic logic [METRIC_W-1:0] minimum(
    input logic [METRIC_W-1:0] a,
    input logic [METRIC_W-1:0] b
  );
    return (b < a) ? b : a;
  endfunction

  // Two levels, balanced
  function automatic logic [METRIC_W-1:0] minimum4(
    input logic [METRIC_W-1:0] a,
    input logic [METRIC_W-1:0] b,
    input logic [METRIC_W-1:0] c,
    input logic [METRIC_W-1:0] d
  );
    return minimum(minimum(a, b), minimum(c, d));
  endfunction

  // ---------------------------------------------------------------------------
  // T5: first two tree levels
  // ---------------------------------------------------------------------------

  // Class-bit trees, 4 slots each
  // Level-one minima are shared: slot pairs {2q, 2q+1} serve class bits 1
  // and 2, pairs {0,2}, {4,6}, {1,3}, {5,7} serve class bit 0.
  logic [METRIC_W-1:0] next_class [3][2];

  always_comb begin
    logic [METRIC_W-1:0] pair_min [4];
    logic [METRIC_W-1:0] even_min [2];
    logic [METRIC_W-1:0] odd_min [2];

    for (int q = 0; q < 4; q++) begin
      pair_min[q] = minimum(class_sum_m[2*q], class_sum_m[2*q+1]);
    end
    for (int h = 0; h < 2; h++) begin
      even_min[h] = minimum(class_sum_m[4*h], class_sum_m[4*h+2]);
      odd_min[h] = minimum(class_sum_m[4*h+1], class_sum_m[4*h+3]);
    end

    next_class[0][0] = minimum(even_min[0], even_min[1]);
    next_class[0][1] = minimum(odd_min[0], odd_min[1]);
    next_class[1][0] = minimum(pair_min[0], pair_min[2]);
    next_class[1][1] = minimum(pair_min[1], pair_min[3]);
    next_class[2][0] = minimum(pair_min[0], pair_min[1]);
    next_class[2][1] = minimum(pair_min[2], pair_min[3]);
  end

  // Index-bit trees, two halves of 4 slots each
  logic [METRIC_W-1:0] next_x_half [2][2][2];
  logic [METRIC_W-1:0] next_y_half [2][2][2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int v = 0; v < 2; v++) begin
        for (int h = 0; h < 2; h++) begin
          next_x_half[j][v][h] = minimum4(class_sum_cx[4*h][j][v],
                                          class_sum_cx[4*h+1][j][v],
                                          class_sum_cx[4*h+2][j][v],
                                          class_sum_cx[4*h+3][j][v]);
          next_y_half[j][v][h] = minimum4(class_sum_cy[4*h][j][v],
                                          class_sum_cy[4*h+1][j][v],
                                          class_sum_cy[4*h+2][j][v],
                                          class_sum_cy[4*h+3][j][v]);
        end
      end
    end
  end

  // Decision tree, two halves of 4 slots each
  // The key {excluded, M[c]} puts every excluded slot above every valid
  // one, and the later slot wins only when strictly lower, so the lowest
  // valid slot of least M is chosen. A slot whose M is saturated gives
  // index 0, since all its labels then tie.
  logic [KEY_W-1:0] next_key [2];
  logic [1:0]       next_slot [2];
  logic [3:0]       next_index [2];

  always_comb begin
    logic [KEY_W-1:0] key [SLOTS];
    logic [3:0]       index [SLOTS];
    logic [KEY_W-1:0] pair_key [4];
    logic             pair_slot [4];
    logic [3:0]       pair_index [4];
    logic             upper;

    for (int c = 0; c < SLOTS; c++) begin
      key[c] = {!slot_valid[c], class_sum_m[c]};
      index[c] = (&class_sum_m[c]) ? 4'd0 : slot_index[c];
    end

    for (int q = 0; q < 4; q++) begin
      upper = key[2*q+1] < key[2*q];
      pair_key[q] = upper ? key[2*q+1] : key[2*q];
      pair_slot[q] = upper;
      pair_index[q] = upper ? index[2*q+1] : index[2*q];
    end

    for (int h = 0; h < 2; h++) begin
      upper = pair_key[2*h+1] < pair_key[2*h];
      next_key[h] = upper ? pair_key[2*h+1] : pair_key[2*h];
      next_slot[h] = upper ? {1'b1, pair_slot[2*h+1]} : {1'b0, pair_slot[2*h]};
      next_index[h] = upper ? pair_index[2*h+1] : pair_index[2*h];
    end
  end

  // T5 registers
  logic [METRIC_W-1:0] class_min [3][2];
  logic [METRIC_W-1:0] x_half_min [2][2][2];
  logic [METRIC_W-1:0] y_half_min [2][2][2];
  logic [KEY_W-1:0]    decision_key [2];
  logic [1:0]          decision_slot [2];
  logic [3:0]          decision_index [2];

  always_ff @(posedge clk_t5) begin
    for (int k = 0; k < 3; k++) begin
      for (int v = 0; v < 2; v++) begin
        class_min[k][v] <= next_class[k][v];
      end
    end
    for (int j = 0; j < 2; j++) begin
      for (int v = 0; v < 2; v++) begin
        for (int h = 0; h < 2; h++) begin
          x_half_min[j][v][h] <= next_x_half[j][v][h];
          y_half_min[j][v][h] <= next_y_half[j][v][h];
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      decision_key[h] <= next_key[h];
      decision_slot[h] <= next_slot[h];
      decision_index[h] <= next_index[h];
    end
  end

  // ---------------------------------------------------------------------------
  // T6: last tree level, D1 - D0, decision label
  // ---------------------------------------------------------------------------

  // LLR k belongs to label bit k: 0 and 1 iY, 2 and 3 iX, 4 to 6 class
  logic [METRIC_W:0]  next_difference [LLR_COUNT];
  logic [LABEL_W-1:0] next_label;

  always_comb begin
    logic [METRIC_W-1:0] one_min [LLR_COUNT];
    logic [METRIC_W-1:0] zero_min [LLR_COUNT];
    logic                upper;

    for (int j = 0; j < 2; j++) begin
      one_min[j] = minimum(y_half_min[j][1][0], y_half_min[j][1][1]);
      zero_min[j] = minimum(y_half_min[j][0][0], y_half_min[j][0][1]);
      one_min[2+j] = minimum(x_half_min[j][1][0], x_half_min[j][1][1]);
      zero_min[2+j] = minimum(x_half_min[j][0][0], x_half_min[j][0][1]);
    end
    for (int k = 0; k < 3; k++) begin
      one_min[4+k] = class_min[k][1];
      zero_min[4+k] = class_min[k][0];
    end

    for (int k = 0; k < LLR_COUNT; k++) begin
      next_difference[k] = {1'b0, one_min[k]} - {1'b0, zero_min[k]};
    end

    upper = decision_key[1] < decision_key[0];
    next_label = upper ? {1'b1, decision_slot[1], decision_index[1]}
                       : {1'b0, decision_slot[0], decision_index[0]};
  end

  // T6 registers
  logic [METRIC_W:0]  llr_difference [LLR_COUNT];
  logic [LABEL_W-1:0] decision_label;

  always_ff @(posedge clk_t6) begin
    for (int k = 0; k < LLR_COUNT; k++) begin
      llr_difference[k] <= next_difference[k];
    end
    decision_label <= next_label;
  end

  assign llr_difference_out = llr_difference;
  assign decision_label_out = decision_label;

endmodule
