// -----------------------------------------------------------------------------
// sdm_tile_subset_min.sv : subset and conditional minima of one polarization
// -----------------------------------------------------------------------------
module sdm_tile_subset_min
  import sdm_pkg::*;
(
  input  logic                clk,
  input  logic [METRIC_W-1:0] metric [POINTS],
  output logic [METRIC_W-1:0] subset_min_out [SUBSETS],
  output logic [METRIC_W-1:0] cond_min_out [SUBSETS][2][2],
  output logic [1:0]          subset_index_out [SUBSETS]
);

  logic [METRIC_W-1:0] next_min [SUBSETS];
  logic [METRIC_W-1:0] next_cond [SUBSETS][2][2];
  logic [1:0]          next_index [SUBSETS];

  // All six comparisons of a subset run side by side
  // better[a][b], for a < b, says that point b is strictly below point a,
  // so the lower index wins a tie. The winner is one-hot and selects the
  // minimum in one AND-OR level instead of a second comparator.
  always_comb begin
    for (int s = 0; s < SUBSETS; s++) begin
      logic [METRIC_W-1:0] m [4];
      logic better [4][4];
      logic [3:0] winner;

      for (int i = 0; i < 4; i++) begin
        m[i] = metric[4*s+i];
      end

      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          better[a][b] = 1'b0;
        end
      end
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          better[a][b] = m[b] < m[a];
        end
      end

      // Conditional minima, bit j of the index equal to v
      next_cond[s][0][0] = better[0][2] ? m[2] : m[0];
      next_cond[s][0][1] = better[1][3] ? m[3] : m[1];
      next_cond[s][1][0] = better[0][1] ? m[1] : m[0];
      next_cond[s][1][1] = better[2][3] ? m[3] : m[2];

      // Winner over the four points
      winner[0] = !better[0][1] && !better[0][2] && !better[0][3];
      winner[1] = better[0][1] && !better[1][2] && !better[1][3];
      winner[2] = better[0][2] && better[1][2] && !better[2][3];
      winner[3] = better[0][3] && better[1][3] && better[2][3];

      next_min[s] = ({METRIC_W{winner[0]}} & m[0])
                  | ({METRIC_W{winner[1]}} & m[1])
                  | ({METRIC_W{winner[2]}} & m[2])
                  | ({METRIC_W{winner[3]}} & m[3]);
      next_index[s] = {winner[2] || winner[3], winner[1] || winner[3]};
    end
  end

  // T3 registers
  logic [METRIC_W-1:0] subset_min [SUBSETS];
  logic [METRIC_W-1:0] cond_min [SUBSETS][2][2];
  logic [1:0]          subset_index [SUBSETS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBSETS; s++) begin
      subset_min[s] <= next_min[s];
      subset_index[s] <= next_index[s];
      for (int j = 0; j < 2; j++) begin
        for (int v = 0; v < 2; v++) begin
          cond_min[s][j][v] <= next_cond[s][j][v];
        end
      end
    end
  end

  assign subset_min_out = subset_min;
  assign cond_min_out = cond_min;
  assign subset_index_out = subset_index;

endmodule
