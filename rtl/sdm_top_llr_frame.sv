// -----------------------------------------------------------------------------
// sdm_top_llr_frame.sv : LLR buffer frame, write and read control
// -----------------------------------------------------------------------------
module sdm_top_llr_frame (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            r1_valid,
  input  logic            r1_frame_start,
  output logic            write_enable,
  output logic [6:0]      write_addr,
  output logic            read_enable,
  output logic [5:0][6:0] read_addr,
  output logic            read_data_valid,
  output logic            read_data_frame_start,
  output logic            frame_restart
);

  // Side pipeline
  // Valid and start of frame follow the symbols through R2, the tile's T0
  // to T7 and L1, so the last stage lines up with L1.
  localparam int SIDE_STAGES = 10;

  // Interleave step between the six memories
  localparam int READ_STEP = 11;

  logic [SIDE_STAGES-1:0] side_valid;
  logic [SIDE_STAGES-1:0] side_frame_start;

  logic       frame_open;
  logic [5:0] frame_row;
  logic       fill_half;
  logic       frame_word;
  logic       frame_first;
  logic       frame_last;
  logic       read_launch;
  logic       launch_half;
  logic       read_half;
  logic [5:0][5:0] read_row;
  logic       read_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      side_valid       <= '0;
      side_frame_start <= '0;
    end else begin
      side_valid       <= {side_valid[SIDE_STAGES-2:0], r1_valid};
      side_frame_start <= {side_frame_start[SIDE_STAGES-2:0], r1_frame_start};
    end
  end

  // Frame tracking at L1
  // A start of frame inside an open frame drops the partial frame and starts
  // again at row 0 of the same half. Valid cycles outside a frame are not
  // written.
  assign frame_first = side_frame_start[SIDE_STAGES-1];
  assign frame_word  = side_valid[SIDE_STAGES-1] & ~frame_first & frame_open;
  assign frame_last  = frame_word & (frame_row == 6'd63);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_row     <= '0;
      fill_half     <= 1'b0;
      launch_half   <= 1'b0;
      write_enable  <= 1'b0;
      read_launch   <= 1'b0;
      frame_restart <= 1'b0;
    end else begin
      write_enable  <= frame_first | frame_word;
      read_launch   <= frame_last;
      frame_restart <= frame_first & frame_open;
      if (frame_first) begin
        frame_open <= 1'b1;
        frame_row  <= 6'd1;
      end else if (frame_word) begin
        frame_row <= frame_row + 1'b1;
      end
      if (frame_last) begin
        frame_open  <= 1'b0;
        fill_half   <= ~fill_half;
        launch_half <= fill_half;
      end
    end
  end

  // Write address, beside the L2 data
  always_ff @(posedge clk_core) begin
    write_addr <= {fill_half, (frame_first ? 6'd0 : frame_row)};
  end

  // Read sequence
  // The read of a frame starts one cycle after its last write and runs 64
  // cycles. A launch that meets the last cycle of the previous read restarts
  // the rows, so frames read back to back.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_enable           <= 1'b0;
      read_data_valid       <= 1'b0;
      read_data_frame_start <= 1'b0;
    end else begin
      read_data_valid       <= read_enable;
      read_data_frame_start <= read_enable & (read_row[0] == 6'd0);
      if (read_launch) begin
        read_enable <= 1'b1;
      end else if (read_enable && (read_row[0] == 6'd63)) begin
        read_enable <= 1'b0;
      end
    end
  end

  // Read rows, one counter per memory
  sdm_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_launch | read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_launch) begin
      read_half <= launch_half;
    end
    for (int memory = 0; memory < 6; memory++) begin
      if (read_launch) begin
        read_row[memory] <= 6'((READ_STEP * memory) % 64);
      end else begin
        read_row[memory] <= read_row[memory] + 1'b1;
      end
    end
  end

  for (genvar memory = 0; memory < 6; memory++) begin : g_read_addr
    assign read_addr[memory] = {read_half, read_row[memory]};
  end

endmodule
