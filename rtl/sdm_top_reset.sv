// -----------------------------------------------------------------------------
// sdm_top_reset.sv : reset synchronisers and core reset distribution
// -----------------------------------------------------------------------------
module sdm_top_reset (
  input  logic       clk_core,
  input  logic       clk_fab,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       rst_n_fab,
  output logic [7:0] rst_n_lane,
  output logic       rst_n_west,
  output logic       rst_n_south,
  output logic       rst_n_east
);

  // Branches 0 to 7 serve tile i and its lane, then west, south and east
  localparam int BRANCHES = 11;
  localparam int WEST     = 8;
  localparam int SOUTH    = 9;
  localparam int EAST     = 10;

  logic                rst_n_core_sync;
  logic                reset_core_root;
  logic [BRANCHES-1:0] reset_branch_near;
  logic [BRANCHES-1:0] reset_branch_far;

  // Synchronisers
  sdm_reset_sync u_reset_sync_fab (
    .clk         (clk_fab),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_fab)
  );

  sdm_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_core_sync)
  );

  // Core distribution
  // Three registered stages carry the reset across the die at 1.08 GHz. Every
  // branch has the same depth, so all core logic leaves reset on one edge.
  always_ff @(posedge clk_core) begin
    reset_core_root   <= rst_n_core_sync;
    reset_branch_near <= {BRANCHES{reset_core_root}};
    reset_branch_far  <= reset_branch_near;
  end

  assign rst_n_lane  = reset_branch_far[7:0];
  assign rst_n_west  = reset_branch_far[WEST];
  assign rst_n_south = reset_branch_far[SOUTH];
  assign rst_n_east  = reset_branch_far[EAST];

endmodule
