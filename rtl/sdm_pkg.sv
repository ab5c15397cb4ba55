// -----------------------------------------------------------------------------
// sdm_pkg.sv : Rigaudon-SDM shared sizes and format map
// -----------------------------------------------------------------------------
package sdm_pkg;

  // Datapath sizes
  localparam int METRIC_W   = 12;
  localparam int COORD_W    = 6;
  localparam int ALPHA_W    = 5;
  localparam int LLR_W      = 6;
  localparam int LLR_COUNT  = 7;
  localparam int LABEL_W    = 7;
  localparam int SLOTS      = 8;
  localparam int SUBSETS    = 4;
  localparam int POINTS     = 16;
  localparam int LANES      = 8;

  // Format broadcast port
  localparam int CFG_ADDR_W = 6;
  localparam int CFG_DATA_W = 10;
  localparam int CFG_WORDS  = 41;

  // Format word addresses on the broadcast port
  localparam logic [CFG_ADDR_W-1:0] CFG_ALPHA_X = 6'd0;
  localparam logic [CFG_ADDR_W-1:0] CFG_ALPHA_Y = 6'd16;
  localparam logic [CFG_ADDR_W-1:0] CFG_PAIR    = 6'd32;
  localparam logic [CFG_ADDR_W-1:0] CFG_CTRL    = 6'd40;

endpackage
