// -----------------------------------------------------------------------------
// sdm_tile_format.sv : tile format registers, shadow and active copies
// -----------------------------------------------------------------------------
module sdm_tile_format
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  in_reset,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_address,
  input  logic [CFG_DATA_W-1:0] cfg_data,
  input  logic                  load_alphabet,
  input  logic                  load_pair,
  input  logic                  load_shift,
  output logic [2*ALPHA_W-1:0]  alphabet_x [POINTS],
  output logic [2*ALPHA_W-1:0]  alphabet_y [POINTS],
  output logic [4:0]            pair [SLOTS],
  output logic [2:0]            llr_shift
);

  logic [2*ALPHA_W-1:0] shadow_alpha_x [POINTS];
  logic [2*ALPHA_W-1:0] shadow_alpha_y [POINTS];
  logic [4:0]           shadow_pair [SLOTS];
  logic [2:0]           shadow_shift;
  logic [2*ALPHA_W-1:0] active_alpha_x [POINTS];
  logic [2*ALPHA_W-1:0] active_alpha_y [POINTS];
  logic [4:0]           active_pair [SLOTS];
  logic [2:0]           active_shift;

  // Shadow words, one clock gate each
  // Each word's gate opens on a write to its address or in reset, so the
  // words need no hold multiplexer.
  for (genvar p = 0; p < POINTS; p++) begin : alpha_x_word
    logic word_enable;
    logic word_clk;
    logic [2*ALPHA_W-1:0] shadow;

    assign word_enable = (cfg_write && cfg_address == CFG_ALPHA_X + CFG_ADDR_W'(p)) || in_reset;

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (in_reset) begin
        shadow <= '0;
      end else begin
        shadow <= cfg_data;
      end
    end

    assign shadow_alpha_x[p] = shadow;
  end

  for (genvar p = 0; p < POINTS; p++) begin : alpha_y_word
    logic word_enable;
    logic word_clk;
    logic [2*ALPHA_W-1:0] shadow;

    assign word_enable = (cfg_write && cfg_address == CFG_ALPHA_Y + CFG_ADDR_W'(p)) || in_reset;

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (in_reset) begin
        shadow <= '0;
      end else begin
        shadow <= cfg_data;
      end
    end

    assign shadow_alpha_y[p] = shadow;
  end

  for (genvar c = 0; c < SLOTS; c++) begin : pair_word
    logic word_enable;
    logic word_clk;
    logic [4:0] shadow;

    assign word_enable = (cfg_write && cfg_address == CFG_PAIR + CFG_ADDR_W'(c)) || in_reset;

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (in_reset) begin
        shadow <= '0;
      end else begin
        shadow <= cfg_data[4:0];
      end
    end

    assign shadow_pair[c] = shadow;
  end

  // Control word
  logic shift_enable;
  logic shift_word_clk;

  assign shift_enable = (cfg_write && cfg_address == CFG_CTRL) || in_reset;

  sdm_clock_gate u_shift_word_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_word_clk)
  );

  always_ff @(posedge shift_word_clk) begin
    if (in_reset) begin
      shadow_shift <= '0;
    end else begin
      shadow_shift <= cfg_data[2:0];
    end
  end

  // Active alphabet, read by T1
  logic alphabet_enable;
  logic alphabet_clk;

  assign alphabet_enable = load_alphabet || in_reset;

  sdm_clock_gate u_alphabet_gate (
    .clk         (clk),
    .enable      (alphabet_enable),
    .test_enable (test_enable),
    .gated_clk   (alphabet_clk)
  );

  always_ff @(posedge alphabet_clk) begin
    for (int p = 0; p < POINTS; p++) begin
      if (in_reset) begin
        active_alpha_x[p] <= '0;
        active_alpha_y[p] <= '0;
      end else begin
        active_alpha_x[p] <= shadow_alpha_x[p];
        active_alpha_y[p] <= shadow_alpha_y[p];
      end
    end
  end

  // Active pair table, read by T4
  logic pair_enable;
  logic pair_clk;

  assign pair_enable = load_pair || in_reset;

  sdm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      if (in_reset) begin
        active_pair[c] <= '0;
      end else begin
        active_pair[c] <= shadow_pair[c];
      end
    end
  end

  // Active LLR shift, read by T7
  logic shift_load_enable;
  logic shift_clk;

  assign shift_load_enable = load_shift || in_reset;

  sdm_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (in_reset) begin
      active_shift <= '0;
    end else begin
      active_shift <= shadow_shift;
    end
  end

  assign alphabet_x = active_alpha_x;
  assign alphabet_y = active_alpha_y;
  assign pair = active_pair;
  assign llr_shift = active_shift;

endmodule
