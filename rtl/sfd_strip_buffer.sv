// ==================================================================
// sfd_strip_buffer.sv : 64-line ring of pixel lines
// ==================================================================

module sfd_strip_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_ready,

  input  logic        swath_reset,
  input  logic        row_release,
  output logic [6:0]  lines_ahead,

  input  logic        strip_rd_req,
  input  logic [5:0]  strip_rd_slot,
  input  logic [4:0]  strip_rd_beat,
  output logic [63:0] strip_rd_data
);

  localparam int BANKS = 8;

  // ----------------------------------------------------------------
  // Beat buffer
  // ----------------------------------------------------------------

  // Two entries, so that beat_ready comes from a flop and a beat can be
  // taken in every cycle while the head waits for a read to pass.
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  logic        take;
  logic        write_now;

  assign beat_ready = buffer_count != 2'd2;
  assign take       = beat_valid & beat_ready & ~swath_reset;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic buffer_clk;

    sfd_clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (take & (buffer_tail == 1'(index))),
      .test_en (test_en),
      .gclk    (buffer_clk)
    );

    logic [63:0] value;

    always_ff @(posedge buffer_clk) begin
      value <= beat_data;
    end

    assign buffer_data[index] = value;
  end

  always_ff @(posedge clk) begin
    if (rst | swath_reset) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, take} - {1'b0, write_now};
      if (take)
        buffer_tail <= ~buffer_tail;
      if (write_now)
        buffer_head <= ~buffer_head;
    end
  end

  // ----------------------------------------------------------------
  // Line writes
  // ----------------------------------------------------------------

  // lines_ahead counts the complete lines beyond the first line of the
  // oldest tile row still to be read. The line being written has that
  // offset too, and it would overwrite a line of that row at 64.
  logic [5:0] write_line;
  logic [4:0] write_beat;
  logic       line_done;

  assign write_now = (buffer_count != 2'd0) & ~strip_rd_req & ~lines_ahead[6] & ~swath_reset;
  assign line_done = write_now & (write_beat == 5'd31);

  always_ff @(posedge clk) begin
    if (rst | swath_reset) begin
      write_line <= '0;
      write_beat <= '0;
    end else if (write_now) begin
      write_beat <= write_beat + 5'd1;
      if (line_done)
        write_line <= write_line + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | swath_reset)
      lines_ahead <= '0;
    else
      lines_ahead <= lines_ahead + {6'd0, line_done} - (row_release ? 7'd24 : 7'd0);
  end

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

  // Line L lies in bank L mod 8 at word 32 ((L / 8) mod 8) + beat. A read
  // takes the port from a line write in the same cycle.
  logic [BANKS-1:0] bank_req;
  logic [7:0]       bank_addr;
  logic [63:0]      bank_rdata [BANKS];

  assign bank_addr = strip_rd_req ? {strip_rd_slot[5:3], strip_rd_beat} : {write_line[5:3], write_beat};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_req[bank] = strip_rd_req ? (strip_rd_slot[2:0] == 3'(bank)) : (write_now & (write_line[2:0] == 3'(bank)));

    sfd_sram_256x64 u_sram (
      .clk   (clk),
`ifdef SFD_GATED_WRAPPERS
      .rst     (rst),
      .test_en (test_en),
`endif
      .req   (bank_req[bank]),
      .we    (~strip_rd_req),
      .addr  (bank_addr),
      .wdata (buffer_data[buffer_head]),
      .rdata (bank_rdata[bank])
    );
  end

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------

  // The banks answer three cycles after the request and the registered
  // multiplexer adds the fourth.
  logic [3:1]       read_valid;
  logic [2:0]       read_bank [3:1];
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= '0;
    else
      read_valid <= {read_valid[2:1], strip_rd_req};
  end

  always_ff @(posedge clk) begin
    read_bank[1] <= strip_rd_slot[2:0];
    read_bank[2] <= read_bank[1];
    read_bank[3] <= read_bank[2];
  end

  sfd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_valid[3]),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    strip_rd_data <= bank_rdata[read_bank[3]];
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~strip_rd_req | ~|read_valid)
        else $error("sfd_strip_buffer: reads closer than four cycles");
      assert (~row_release | swath_reset | (lines_ahead >= 7'd24))
        else $error("sfd_strip_buffer: release of a row that is not held");
    end
  end

endmodule
