// -----------------------------------------------------------------------------
// sdm_top_llr_buffer.sv : ping-pong LLR buffer with six memories
// -----------------------------------------------------------------------------
module sdm_top_llr_buffer
  import sdm_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      r1_valid,
  input  logic                                      r1_frame_start,
  input  logic [LANES-1:0][LLR_COUNT*LLR_W-1:0]     l1_llr,
  input  logic [LANES-1:0]                          l1_valid,
  output logic [LANES*LLR_COUNT*LLR_W-1:0]          read_llr,
  output logic                                      read_valid,
  output logic                                      read_frame_start,
  output logic                                      frame_restart
);

  // Memory slices, first bit and width in the LLR word
  localparam int SLICE_LOW   [6] = '{0, 60, 120, 174, 228, 282};
  localparam int SLICE_WIDTH [6] = '{60, 60, 54, 54, 54, 54};

  logic [LANES-1:0][LLR_COUNT*LLR_W-1:0] l2_llr;
  logic [LANES*LLR_COUNT*LLR_W-1:0]      l2_word;
  logic [LANES-1:0]                      l2_clk;
  logic                                  write_enable;
  logic [6:0]                            write_addr;
  logic                                  read_enable;
  logic [5:0][6:0]                       read_addr;
  logic                                  read_data_valid;
  logic                                  read_data_frame_start;
  logic [5:0][63:0]                      write_data;
  // The spare bits of each memory word are written 0 and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0][63:0]                      read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Frame and address control
  sdm_top_llr_frame u_frame (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .r1_valid              (r1_valid),
    .r1_frame_start        (r1_frame_start),
    .write_enable          (write_enable),
    .write_addr            (write_addr),
    .read_enable           (read_enable),
    .read_addr             (read_addr),
    .read_data_valid       (read_data_valid),
    .read_data_frame_start (read_data_frame_start),
    .frame_restart         (frame_restart)
  );

  // L2 LLRs, one gate per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_l2

    sdm_clock_gate u_l2_gate (
      .clk         (clk_core),
      .enable      (l1_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (l2_clk[lane])
    );

    logic [LLR_COUNT*LLR_W-1:0] l2_lane_llr;

    always_ff @(posedge l2_clk[lane]) begin
      l2_lane_llr <= l1_llr[lane];
    end

    assign l2_llr[lane] = l2_lane_llr;

  end

  // Memory words
  // Slices end on LLR boundaries. Memories 0 and 1 hold ten LLRs each, the
  // other four nine each, and the spare bits are written 0.
  assign l2_word = l2_llr;

  for (genvar memory = 0; memory < 6; memory++) begin : g_write_data
    localparam int LOW   = SLICE_LOW[memory];
    localparam int WIDTH = SLICE_WIDTH[memory];
    assign write_data[memory] = {{(64 - WIDTH){1'b0}}, l2_word[LOW +: WIDTH]};
  end

  // Memory 0, LLRs 0 to 9
  sdm_llr_ram u_llr_ram0 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[0]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0])
  );

  // Memory 1, LLRs 10 to 19
  sdm_llr_ram u_llr_ram1 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[1]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1])
  );

  // Memory 2, LLRs 20 to 28
  sdm_llr_ram u_llr_ram2 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[2]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[2]),
    .read_data    (read_data[2])
  );

  // Memory 3, LLRs 29 to 37
  sdm_llr_ram u_llr_ram3 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[3]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[3]),
    .read_data    (read_data[3])
  );

  // Memory 4, LLRs 38 to 46
  sdm_llr_ram u_llr_ram4 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[4]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[4]),
    .read_data    (read_data[4])
  );

  // Memory 5, LLRs 47 to 55
  sdm_llr_ram u_llr_ram5 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[5]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[5]),
    .read_data    (read_data[5])
  );

  // Read register valid and start of frame
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_frame_start <= 1'b0;
    end else begin
      read_valid       <= read_data_valid;
      read_frame_start <= read_data_frame_start;
    end
  end

  // Read register, one gate per memory
  for (genvar memory = 0; memory < 6; memory++) begin : g_read_register

    localparam int LOW   = SLICE_LOW[memory];
    localparam int WIDTH = SLICE_WIDTH[memory];

    logic [WIDTH-1:0] read_slice;
    logic             read_clk;

    sdm_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (read_data_valid),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_slice <= read_data[memory][WIDTH-1:0];
    end

    assign read_llr[LOW +: WIDTH] = read_slice;

  end

endmodule
