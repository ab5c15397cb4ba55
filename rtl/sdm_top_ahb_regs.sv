// -----------------------------------------------------------------------------
// sdm_top_ahb_regs.sv : AHB-Lite slave and format registers
// -----------------------------------------------------------------------------
module sdm_top_ahb_regs
  import sdm_pkg::*;
(
  input  logic                               clk_fab,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               hsel,
  input  logic [11:0]                        haddr,
  // NONSEQ and SEQ are told apart from IDLE and BUSY by bit 1 alone
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                         htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                               hwrite,
  input  logic [2:0]                         hsize,
  input  logic                               hready,
  // Only the low ten bits of a write carry register fields
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                        hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                               hreadyout,
  output logic                               hresp,
  output logic [31:0]                        hrdata,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   alpha_x,
  output logic [POINTS-1:0][2*ALPHA_W-1:0]   alpha_y,
  output logic [SLOTS-1:0][4:0]              pair,
  output logic [2:0]                         llr_shift,
  output logic                               apply_request_toggle,
  input  logic                               snapshot_ack_sync,
  input  logic                               apply_done_sync,
  input  logic                               core_ready_sync,
  input  logic                               frame_error_sync,
  output logic                               frame_error_clear_toggle
);

  // Word indexes, haddr[7:2]
  localparam logic [5:0] INDEX_ID      = 6'd0;
  localparam logic [5:0] INDEX_CTRL    = 6'd1;
  localparam logic [5:0] INDEX_APPLY   = 6'd2;
  localparam logic [5:0] INDEX_STATUS  = 6'd3;
  localparam logic [5:0] INDEX_ALPHA_X = 6'd16;
  localparam logic [5:0] INDEX_ALPHA_Y = 6'd32;
  localparam logic [5:0] INDEX_PAIR    = 6'd48;
  localparam logic [5:0] INDEX_LAST    = 6'd55;

  localparam logic [31:0] ID_VALUE  = 32'h5344_4D01;
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  logic [5:0] request_index;
  logic       request_mapped;
  logic       request_legal;
  logic       request_apply;
  logic       request_format_write;
  logic       address_accept;
  logic       busy;
  logic       snapshot_pending;
  logic       write_commit;
  logic       apply_commit;
  logic       busy_for_request;
  logic       pending_for_request;
  logic       hreadyout_next;
  logic       hresp_next;

  // Data phase, registered from the address phase
  logic       data_phase_valid;
  logic       data_phase_write;
  logic [5:0] data_phase_index;

  logic [31:0] read_value;

  // Address phase decode
  assign request_index  = haddr[7:2];
  assign address_accept = hsel & hready & htrans[1];

  always_comb begin
    request_mapped = 1'b0;
    if (haddr[11:8] == 4'd0) begin
      if (request_index <= INDEX_STATUS) begin
        request_mapped = 1'b1;
      end
      if ((request_index >= INDEX_ALPHA_X) && (request_index <= INDEX_LAST)) begin
        request_mapped = 1'b1;
      end
    end
  end

  assign request_legal        = request_mapped & (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign request_apply        = hwrite & (request_index == INDEX_APPLY);
  assign request_format_write = hwrite & ((request_index == INDEX_CTRL) | (request_index >= INDEX_ALPHA_X));

  // State seen by a new request
  // An APPLY that completes in this cycle counts already, so a request right
  // behind it sees BUSY and the pending snapshot.
  assign busy                = ~core_ready_sync | (apply_request_toggle ^ apply_done_sync);
  assign snapshot_pending    = apply_request_toggle ^ snapshot_ack_sync;
  assign write_commit        = data_phase_valid & data_phase_write & hreadyout;
  assign apply_commit        = write_commit & (data_phase_index == INDEX_APPLY);
  assign busy_for_request    = busy | apply_commit;
  assign pending_for_request = snapshot_pending | apply_commit;

  // Response for the next cycle
  // OKAY is {1, 0}, the first ERROR cycle {0, 1}, the second {1, 1} and a
  // wait state {0, 0}. Both outputs leave flops, and hwdata never reaches them.
  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next     = 1'b0;
    if (address_accept) begin
      if (!request_legal || (request_apply && busy_for_request)) begin
        hreadyout_next = 1'b0;
        hresp_next     = 1'b1;
      end else if (request_format_write && pending_for_request) begin
        hreadyout_next = 1'b0;
      end
    end else if (!hreadyout && hresp) begin
      hresp_next = 1'b1;
    end else if (!hreadyout && !hresp) begin
      hreadyout_next = ~snapshot_pending;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= hreadyout_next;
      hresp     <= hresp_next;
    end
  end

  // Data phase registers
  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      data_phase_valid <= 1'b0;
    end else if (hready) begin
      data_phase_valid <= address_accept & request_legal & ~(request_apply & busy_for_request);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (hready) begin
      data_phase_write <= hwrite;
      data_phase_index <= request_index;
    end
  end

  // Handshake toggles
  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      apply_request_toggle     <= 1'b0;
      frame_error_clear_toggle <= 1'b0;
    end else if (write_commit) begin
      if (data_phase_index == INDEX_APPLY) begin
        apply_request_toggle <= ~apply_request_toggle;
      end
      if ((data_phase_index == INDEX_STATUS) && hwdata[1]) begin
        frame_error_clear_toggle <= ~frame_error_clear_toggle;
      end
    end
  end

  // Format registers
  // Each word has its own clock gate, opened by its write and by reset.
  for (genvar point = 0; point < POINTS; point++) begin : g_alpha

    logic [2*ALPHA_W-1:0] alpha_x_word;
    logic [2*ALPHA_W-1:0] alpha_y_word;
    logic                 alpha_x_clk;
    logic                 alpha_y_clk;
    logic alpha_x_enable;
    logic alpha_y_enable;

    assign alpha_x_enable = ~rst_n | (write_commit & (data_phase_index == INDEX_ALPHA_X + 6'(point)));
    assign alpha_y_enable = ~rst_n | (write_commit & (data_phase_index == INDEX_ALPHA_Y + 6'(point)));

    sdm_clock_gate u_alpha_x_gate (
      .clk         (clk_fab),
      .enable      (alpha_x_enable),
      .test_enable (scan_en),
      .gated_clk   (alpha_x_clk)
    );

    sdm_clock_gate u_alpha_y_gate (
      .clk         (clk_fab),
      .enable      (alpha_y_enable),
      .test_enable (scan_en),
      .gated_clk   (alpha_y_clk)
    );

    always_ff @(posedge alpha_x_clk) begin
      if (!rst_n) begin
        alpha_x_word <= '0;
      end else begin
        alpha_x_word <= hwdata[2*ALPHA_W-1:0];
      end
    end

    assign alpha_x[point] = alpha_x_word;

    always_ff @(posedge alpha_y_clk) begin
      if (!rst_n) begin
        alpha_y_word <= '0;
      end else begin
        alpha_y_word <= hwdata[2*ALPHA_W-1:0];
      end
    end

    assign alpha_y[point] = alpha_y_word;

  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pair

    logic [4:0] pair_word;
    logic       pair_clk;
    logic       pair_enable;

    assign pair_enable = ~rst_n | (write_commit & (data_phase_index == INDEX_PAIR + 6'(slot)));

    sdm_clock_gate u_pair_gate (
      .clk         (clk_fab),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (!rst_n) begin
        pair_word <= '0;
      end else begin
        pair_word <= hwdata[4:0];
      end
    end

    assign pair[slot] = pair_word;

  end

  logic ctrl_clk;
  logic ctrl_enable;

  assign ctrl_enable = ~rst_n | (write_commit & (data_phase_index == INDEX_CTRL));

  sdm_clock_gate u_ctrl_gate (
    .clk         (clk_fab),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      llr_shift <= '0;
    end else begin
      llr_shift <= hwdata[2:0];
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (data_phase_index == INDEX_ID) begin
      read_value = ID_VALUE;
    end else if (data_phase_index == INDEX_CTRL) begin
      read_value[2:0] = llr_shift;
    end else if (data_phase_index == INDEX_STATUS) begin
      read_value[1:0] = {frame_error_sync, busy};
    end else if (data_phase_index >= INDEX_PAIR) begin
      read_value[4:0] = pair[data_phase_index[2:0]];
    end else if (data_phase_index >= INDEX_ALPHA_Y) begin
      read_value[2*ALPHA_W-1:0] = alpha_y[data_phase_index[3:0]];
    end else if (data_phase_index >= INDEX_ALPHA_X) begin
      read_value[2*ALPHA_W-1:0] = alpha_x[data_phase_index[3:0]];
    end
  end

  assign hrdata = (data_phase_valid & ~data_phase_write) ? read_value : '0;

endmodule
