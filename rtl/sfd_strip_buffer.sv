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

`ifdef SFD_WIDE_STRIP
  localparam int BANKS = 4;
`else
  localparam int BANKS = 8;
`endif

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

`ifdef SFD_WIDE_STRIP
  // ----------------------------------------------------------------
  // Write staging
  // ----------------------------------------------------------------

  // An even beat waits here and takes no macro cycle. The odd beat after
  // it is written with it as one word. A reset needs no clearing, because
  // the write position returns to beat 0 and the next beat taken is staged
  // over the part word.
  logic        stage_clk;
  logic [63:0] staged_data;

  sfd_clock_gate u_stage_gate (
    .clk     (clk),
    .en      ((write_now & ~write_beat[0]) | rst),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk)
    staged_data <= buffer_data[buffer_head];
`endif

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

`ifdef SFD_WIDE_STRIP
  // Line L lies in bank L mod 4 at word 16 ((L / 4) mod 16) + beat / 2.
  // Only an even read and an odd write take a bank, and a read takes the
  // port from a line write in the same cycle.
  logic [BANKS-1:0] bank_req;
  logic [7:0]       bank_addr;
  logic [127:0]     bank_wdata;
  logic [127:0]     bank_rdata [BANKS];

  assign bank_addr  = strip_rd_req ? {strip_rd_slot[5:2], strip_rd_beat[4:1]} : {write_line[5:2], write_beat[4:1]};
  assign bank_wdata = {buffer_data[buffer_head], staged_data};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_req[bank] = strip_rd_req ? (~strip_rd_beat[0] & (strip_rd_slot[1:0] == 2'(bank))) : (write_now & write_beat[0] & (write_line[1:0] == 2'(bank)));

    sfd_sram_256x128 u_sram (
      .clk     (clk),
      .rst     (rst),
      .test_en (test_en),
      .req     (bank_req[bank]),
      .we      (~strip_rd_req),
      .addr    (bank_addr),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );
  end
`else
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
`endif

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------

`ifdef SFD_WIDE_STRIP
  // An even read returns from its bank three cycles after the request and
  // the registered multiplexer adds the fourth. The odd read four cycles
  // later takes the upper half of the same word, which the bank's
  // read-data register still holds.
  logic [3:1]       read_valid;
  logic [1:0]       read_bank [3:1];
  logic [3:1]       read_upper;
  logic             data_clk;
  logic [127:0]     read_word;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= '0;
    else
      read_valid <= {read_valid[2:1], strip_rd_req};
  end

  always_ff @(posedge clk) begin
    read_bank[1] <= strip_rd_slot[1:0];
    read_bank[2] <= read_bank[1];
    read_bank[3] <= read_bank[2];
    read_upper   <= {read_upper[2:1], strip_rd_beat[0]};
  end

  sfd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_valid[3]),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  assign read_word = bank_rdata[read_bank[3]];

  always_ff @(posedge data_clk) begin
    strip_rd_data <= read_upper[3] ? read_word[127:64] : read_word[63:0];
  end
`else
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
`endif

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

`ifdef SFD_WIDE_STRIP
  // Order rule of the odd reads. An odd read takes its half from the word
  // that the even read of the same line and the beat below loaded, so it
  // must follow that read by four cycles with no read between. The
  // registers below feed the check alone, so synthesis removes them.
  logic       read_four_before;
  logic [5:0] last_slot;
  logic [4:0] last_beat;

  always_ff @(posedge clk) begin
    if (rst)
      read_four_before <= 1'b0;
    else
      read_four_before <= read_valid[3];
  end

  always_ff @(posedge clk) begin
    if (strip_rd_req) begin
      last_slot <= strip_rd_slot;
      last_beat <= strip_rd_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & strip_rd_req & strip_rd_beat[0])
      assert (read_four_before & ~|read_valid & (last_slot == strip_rd_slot) & (last_beat == {strip_rd_beat[4:1], 1'b0}))
        else $error("sfd_strip_buffer: odd read of line %0d beat %0d not four cycles after the even read of its word", strip_rd_slot, strip_rd_beat);
  end
`endif

endmodule
