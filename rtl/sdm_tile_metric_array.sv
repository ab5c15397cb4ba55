// -----------------------------------------------------------------------------
// sdm_tile_metric_array.sv : point metrics of both polarizations, T0 to T2
// -----------------------------------------------------------------------------
module sdm_tile_metric_array
  import sdm_pkg::*;
(
  input  logic                   clk_t0,
  input  logic                   clk_t1,
  input  logic                   clk_t2,
  input  logic [4*COORD_W-1:0]   sym_in,
  input  logic [2*ALPHA_W-1:0]   alphabet_x [POINTS],
  input  logic [2*ALPHA_W-1:0]   alphabet_y [POINTS],
  output logic [METRIC_W-1:0]    metric_x_out [POINTS],
  output logic [METRIC_W-1:0]    metric_y_out [POINTS]
);

  localparam int SUM_W = 2 * COORD_W + 1;
  localparam int WIDE_W = 16;
  localparam logic [METRIC_W-1:0] METRIC_MAX = '1;

  // Distance magnitude |y - 2a|
  // The alphabet is on twice the input step, so d spans -62 to 63 and its
  // magnitude fits the 6 bits of the T1 register.
  function automatic logic [COORD_W-1:0] distance(
    input logic [COORD_W-1:0] coordinate,
    input logic [ALPHA_W-1:0] alpha
  );
    logic [COORD_W:0] difference;
    logic [COORD_W-1:0] magnitude;
    difference = {coordinate[COORD_W-1], coordinate} - {alpha[ALPHA_W-1], alpha, 1'b0};
    magnitude = difference[COORD_W-1:0];
    if (difference[COORD_W]) begin
      magnitude = ~magnitude + 1'b1;
    end
    return magnitude;
  endfunction

  // Folded sum of squares, >> 2, saturated
  // Both squares sit in one expression so that synthesis builds one
  // partial-product array with a single carry-propagate adder.
  function automatic logic [METRIC_W-1:0] point_metric(
    input logic [COORD_W-1:0] magnitude_i,
    input logic [COORD_W-1:0] magnitude_q
  );
    logic [SUM_W-1:0] wide_i;
    logic [SUM_W-1:0] wide_q;
    logic [SUM_W-1:0] energy;
    logic [WIDE_W-1:0] scaled;
    wide_i = {{(SUM_W - COORD_W){1'b0}}, magnitude_i};
    wide_q = {{(SUM_W - COORD_W){1'b0}}, magnitude_q};
    energy = wide_i * wide_i + wide_q * wide_q;
    scaled = WIDE_W'(energy >> 2);
    if (scaled > WIDE_W'(METRIC_MAX)) begin
      return METRIC_MAX;
    end
    return scaled[METRIC_W-1:0];
  endfunction

  // T0 input copies, one per subset of four point columns
  // Each copy is {Q, I} of one polarization.
  logic [2*COORD_W-1:0] symbol_x [SUBSETS];
  logic [2*COORD_W-1:0] symbol_y [SUBSETS];

  always_ff @(posedge clk_t0) begin
    for (int s = 0; s < SUBSETS; s++) begin
      symbol_x[s] <= sym_in[2*COORD_W-1:0];
      symbol_y[s] <= sym_in[4*COORD_W-1:2*COORD_W];
    end
  end

  // T1 magnitudes
  logic [COORD_W-1:0] magnitude_xi [POINTS];
  logic [COORD_W-1:0] magnitude_xq [POINTS];
  logic [COORD_W-1:0] magnitude_yi [POINTS];
  logic [COORD_W-1:0] magnitude_yq [POINTS];

  always_ff @(posedge clk_t1) begin
    for (int p = 0; p < POINTS; p++) begin
      magnitude_xi[p] <= distance(symbol_x[p/4][COORD_W-1:0],
                                  alphabet_x[p][ALPHA_W-1:0]);
      magnitude_xq[p] <= distance(symbol_x[p/4][2*COORD_W-1:COORD_W],
                                  alphabet_x[p][2*ALPHA_W-1:ALPHA_W]);
      magnitude_yi[p] <= distance(symbol_y[p/4][COORD_W-1:0],
                                  alphabet_y[p][ALPHA_W-1:0]);
      magnitude_yq[p] <= distance(symbol_y[p/4][2*COORD_W-1:COORD_W],
                                  alphabet_y[p][2*ALPHA_W-1:ALPHA_W]);
    end
  end

  // T2 metrics, bit-slice placed
  logic [METRIC_W-1:0] metric_x [POINTS];
  logic [METRIC_W-1:0] metric_y [POINTS];

  always_ff @(posedge clk_t2) begin
    for (int p = 0; p < POINTS; p++) begin
      metric_x[p] <= point_metric(magnitude_xi[p], magnitude_xq[p]);
      metric_y[p] <= point_metric(magnitude_yi[p], magnitude_yq[p]);
    end
  end

  assign metric_x_out = metric_x;
  assign metric_y_out = metric_y;

endmodule
