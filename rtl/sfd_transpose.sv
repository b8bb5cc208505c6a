// ==================================================================
// sfd_transpose.sv : in-place tile transpose memory
// ==================================================================

module sfd_transpose #(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,

  input  logic           rd_req,
  input  logic           rd_first,
  output logic [2*W-1:0] rd_data,

  input  logic           wr_req,
  input  logic           wr_first,
  input  logic [2*W-1:0] wr_data
);

  // ----------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------

  logic           rd_req_q;
  logic           rd_first_q;
  logic           wr_req_q;
  logic           wr_first_q;
  logic [2*W-1:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_q   <= 1'b0;
      rd_first_q <= 1'b0;
      wr_req_q   <= 1'b0;
      wr_first_q <= 1'b0;
    end else begin
      rd_req_q   <= rd_req;
      rd_first_q <= rd_first & rd_req;
      wr_req_q   <= wr_req;
      wr_first_q <= wr_first & wr_req;
    end
  end

  always_ff @(posedge clk)
    wr_data_q <= wr_data;

  // ----------------------------------------------------------------
  // Address modes
  // ----------------------------------------------------------------

  // Step p of a tile (the p-th access of its reader or writer) lies at
  // Q^m(p), with Q(p) = {p[4:0], bitrev(p[9:5])} and m the tile's mode.
  // Both readers take a tile in an order that is Q applied to the order
  // of its writer, so the next tile can be written over the current one
  // with the mode advanced by one. Q^4 is the identity.
  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [9:0] place(input logic [9:0] step, input logic [1:0] mode);
    case (mode)
      2'd0:    return step;
      2'd1:    return {step[4:0], bitrev5(step[9:5])};
      2'd2:    return {bitrev5(step[9:5]), bitrev5(step[4:0])};
      default: return {bitrev5(step[4:0]), step[9:5]};
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Step counters
  // ----------------------------------------------------------------

  // A new reader tile reads what the writer last wrote, one mode on. A
  // new writer tile overwrites the tile being read, in the reader's mode.
  logic [10:0] rd_count;
  logic [10:0] wr_count;
  logic [1:0]  rd_mode;
  logic [1:0]  wr_mode;
  logic [9:0]  rd_step;
  logic [9:0]  wr_step;
  logic [1:0]  rd_mode_now;
  logic [1:0]  wr_mode_now;

  assign rd_step     = rd_first_q ? 10'd0 : rd_count[9:0];
  assign wr_step     = wr_first_q ? 10'd0 : wr_count[9:0];
  assign rd_mode_now = rd_first_q ? wr_mode + 2'd1 : rd_mode;
  assign wr_mode_now = wr_first_q ? rd_mode_now : wr_mode;

  logic rd_count_clk;
  logic wr_count_clk;

  sfd_clock_gate u_rd_count_gate (
    .clk     (clk),
    .en      (rd_req_q | rst),
    .test_en (test_en),
    .gclk    (rd_count_clk)
  );

  sfd_clock_gate u_wr_count_gate (
    .clk     (clk),
    .en      (wr_req_q | rst),
    .test_en (test_en),
    .gclk    (wr_count_clk)
  );

  always_ff @(posedge rd_count_clk) begin
    if (rst)
      rd_count <= '0;
    else
      rd_count <= {1'b0, rd_step} + 11'd1;
  end

  always_ff @(posedge wr_count_clk) begin
    if (rst)
      wr_count <= '0;
    else
      wr_count <= {1'b0, wr_step} + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_mode <= 2'd0;
      wr_mode <= 2'd0;
    end else begin
      rd_mode <= rd_mode_now;
      wr_mode <= wr_mode_now;
    end
  end

  // ----------------------------------------------------------------
  // Register files
  // ----------------------------------------------------------------

  // Place bits 9:8 select the macro, 7:1 the word and 0 the half.
  logic [9:0]  rd_place;
  logic [9:0]  wr_place;
  logic [31:0] wr_half;
  logic [63:0] wr_mask;

  assign rd_place = place(rd_step, rd_mode_now);
  assign wr_place = place(wr_step, wr_mode_now);
  assign wr_half  = 32'(wr_data_q);
  assign wr_mask  = wr_place[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  logic [63:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sfd_rf_128x64 u_rf (
      .clk     (clk),
`ifdef SFD_GATED_WRAPPERS
      .rst     (rst),
      .test_en (test_en),
`endif
      .rd_req  (rd_req_q & (rd_place[9:8] == 2'(bank))),
      .rd_addr (rd_place[7:1]),
      .rd_data (bank_data[bank]),
      .wr_req  (wr_req_q & (wr_place[9:8] == 2'(bank))),
      .wr_addr (wr_place[7:1]),
      .wr_data ({wr_half, wr_half}),
      .wr_mask (wr_mask)
    );
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [2:0] select_pipe [3];
  logic [63:0] selected_word;
  logic [31:0] selected_half;

  always_ff @(posedge clk) begin
    select_pipe[0] <= {rd_place[9:8], rd_place[0]};
    select_pipe[1] <= select_pipe[0];
    select_pipe[2] <= select_pipe[1];
  end

  assign selected_word = bank_data[select_pipe[2][2:1]];
  assign selected_half = select_pipe[2][0] ? selected_word[63:32] : selected_word[31:0];

  always_ff @(posedge clk)
    rd_data <= selected_half[2*W-1:0];

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Tiles alternate: the writer of tile n+1 starts after the reader of
  // tile n, and may overwrite a place only after that reader has taken
  // it, so every lag is at least one cycle. The reader of tile n+1 may
  // take a place only after the writer of tile n+1 has written it (the
  // upper bound of the lag). The first reader tile after reset holds
  // nothing and is not checked.
  logic        reader_started;
  logic        writer_started;
  logic        writer_pending;
  logic        rd_checked;
  logic        rd_checked_now;
  logic [10:0] rd_done;
  logic [9:0]  source_step;

  assign rd_checked_now = rd_first_q ? reader_started : rd_checked;
  assign rd_done        = rd_first_q ? 11'd0 : rd_count;
  assign source_step    = {rd_step[4:0], bitrev5(rd_step[9:5])};

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_started <= 1'b0;
      writer_started <= 1'b0;
      writer_pending <= 1'b0;
      rd_checked     <= 1'b0;
    end else begin
      if (rd_first_q) begin
        reader_started <= 1'b1;
        rd_checked     <= reader_started;
      end
      if (wr_first_q)
        writer_started <= 1'b1;
      if (wr_first_q)
        writer_pending <= 1'b1;
      else if (rd_first_q)
        writer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (rd_first_q && reader_started) begin
        assert (rd_count == 11'd1024)
          else $error("sfd_transpose: reader tile ended after %0d of 1024 reads", rd_count);
        assert (writer_pending)
          else $error("sfd_transpose: reader tile began with no writer tile since the last one");
      end
      if (rd_req_q && !rd_first_q)
        assert (reader_started && rd_count < 11'd1024)
          else $error("sfd_transpose: read outside a reader tile");

      if (wr_first_q) begin
        assert (!writer_started || wr_count == 11'd1024)
          else $error("sfd_transpose: writer tile ended after %0d of 1024 writes", wr_count);
        assert ((reader_started || rd_first_q) && (rd_first_q || !writer_pending))
          else $error("sfd_transpose: writer tile began before its reader tile (lag below 1)");
      end
      if (wr_req_q && !wr_first_q)
        assert (writer_started && wr_count < 11'd1024)
          else $error("sfd_transpose: write outside a writer tile");

      if (wr_req_q) begin
        if (wr_mode_now == rd_mode_now)
          assert (rd_done > {1'b0, wr_step})
            else $error("sfd_transpose: step %0d written before it was read (lag below 1)", wr_step);
        else
          assert (wr_mode_now + 2'd1 == rd_mode_now)
            else $error("sfd_transpose: writer more than a tile behind its reader");
      end

      if (rd_req_q && rd_checked_now) begin
        if (wr_mode + 2'd1 == rd_mode_now)
          assert (wr_count > {1'b0, source_step})
            else $error("sfd_transpose: step %0d read before step %0d was written (lag above bound)",
                        rd_step, source_step);
        else
          assert (wr_mode == rd_mode_now)
            else $error("sfd_transpose: reader more than a tile behind its writer");
      end
    end
  end

endmodule
