// -----------------------------------------------------------------------------
// sdm_top_broadcast.sv : format broadcast to every tile
// -----------------------------------------------------------------------------
module sdm_top_broadcast
  import sdm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               snapshot_load,
  input  logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_x,
  input  logic [POINTS-1:0][2*ALPHA_W-1:0]   snapshot_alpha_y,
  input  logic [SLOTS-1:0][4:0]              snapshot_pair,
  input  logic [2:0]                         snapshot_llr_shift,
  output logic                               broadcast_busy,
  output logic                               broadcast_done,
  output logic                               broadcast_we,
  output logic [CFG_ADDR_W-1:0]              broadcast_addr,
  output logic [CFG_DATA_W-1:0]              broadcast_wdata,
  output logic                               broadcast_apply
);

  // Token drain
  // The token leaves this module's register, then passes the lane register
  // and the tile's T0 to T7. The count is set so that the done toggle
  // changes on the edge on which the token leaves every T7.
  localparam int LANE_STAGES = 1;
  localparam int TILE_STAGES = 8;
  localparam int DRAIN_LAST  = LANE_STAGES + TILE_STAGES - 1;

  typedef enum logic [1:0] {
    BROADCAST_IDLE,
    BROADCAST_SEND,
    BROADCAST_APPLY,
    BROADCAST_DRAIN
  } broadcast_state_t;

  broadcast_state_t        broadcast_state;
  logic [CFG_WORDS-1:0]    word_select;
  logic [CFG_ADDR_W-1:0]   word_addr;
  logic [3:0]              drain_count;
  logic [CFG_DATA_W-1:0]   word_data;
  logic                    word_start;
  logic                    word_send;
  logic                    word_clk;

  assign word_start     = (broadcast_state == BROADCAST_IDLE) & snapshot_load;
  assign word_send      = (broadcast_state == BROADCAST_SEND);
  assign broadcast_busy = (broadcast_state != BROADCAST_IDLE);

  // Sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      broadcast_state <= BROADCAST_IDLE;
      word_select     <= '0;
      word_addr       <= '0;
      drain_count     <= '0;
      broadcast_we    <= 1'b0;
      broadcast_apply <= 1'b0;
      broadcast_done  <= 1'b0;
    end else begin
      word_select     <= {word_select[CFG_WORDS-2:0], word_start};
      broadcast_we    <= word_send;
      broadcast_apply <= (broadcast_state == BROADCAST_APPLY);
      broadcast_done  <= (broadcast_state == BROADCAST_DRAIN) && (drain_count == 4'd0);
      case (broadcast_state)
        BROADCAST_IDLE: begin
          word_addr <= '0;
          if (word_start) begin
            broadcast_state <= BROADCAST_SEND;
          end
        end
        BROADCAST_SEND: begin
          word_addr <= word_addr + 1'b1;
          if (word_select[CFG_WORDS-1]) begin
            broadcast_state <= BROADCAST_APPLY;
          end
        end
        BROADCAST_APPLY: begin
          drain_count     <= 4'(DRAIN_LAST);
          broadcast_state <= BROADCAST_DRAIN;
        end
        default: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == 4'd0) begin
            broadcast_state <= BROADCAST_IDLE;
          end
        end
      endcase
    end
  end

  // Word select
  // A one-hot pointer picks the word, so that no counter bit drives the
  // select of every word. The pointer is a shift register that the start
  // loads and word 40 leaves, and the binary count gives only the address.
  always_comb begin
    word_data = '0;
    for (int point = 0; point < POINTS; point++) begin
      word_data = word_data | ({CFG_DATA_W{word_select[int'(CFG_ALPHA_X) + point]}} & snapshot_alpha_x[point]);
      word_data = word_data | ({CFG_DATA_W{word_select[int'(CFG_ALPHA_Y) + point]}} & snapshot_alpha_y[point]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_data[4:0] = word_data[4:0] | ({5{word_select[int'(CFG_PAIR) + slot]}} & snapshot_pair[slot]);
    end
    word_data[2:0] = word_data[2:0] | ({3{word_select[CFG_CTRL]}} & snapshot_llr_shift);
  end

  // Word register, loaded on each sent word
  sdm_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (word_send),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    broadcast_addr  <= word_addr;
    broadcast_wdata <= word_data;
  end

endmodule
