// ==================================================================
// sfd_record_queue.sv : record queue and defect stream port
// ==================================================================

module sfd_record_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold,
  input  logic        test_en,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [2:0]  push_col,
  input  logic [12:0] push_row,
  input  logic [45:0] push_data,
  output logic [63:0] defect_data,
  output logic        defect_valid,
  input  logic        defect_ready
);

  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam int         SLOTS       = 32;
  localparam int         PREFETCH    = 4;

  // ----------------------------------------------------------------
  // Pointers and occupancy
  // ----------------------------------------------------------------

  // The pointers count records modulo 64, and bits 4:0 name the slot. A
  // slot stays taken from acceptance until its word is sent, so the
  // prefetched copies count against the 32 places.
  logic [5:0] write_ptr;
  logic [5:0] fetch_ptr;
  logic [4:0] load_ptr;
  logic [5:0] occupancy;

  // ----------------------------------------------------------------
  // Acceptance and drop count
  // ----------------------------------------------------------------

  logic        push_status;
  logic        accept;
  logic        drop;
  logic        count_clear;
  logic        count_en;
  logic        count_clk;
  logic [15:0] drop_count;
  logic [45:0] push_record;
  logic [17:0] push_header;

  // A defect or residual record leaves the last place to a status record
  assign push_status = push_kind == KIND_STATUS;
  assign accept      = push_valid & ~rst & (push_status ? occupancy < 6'd32 : occupancy < 6'd31);
  assign drop        = push_valid & ~rst & ~accept;
  assign count_clear = rst | (accept & push_status);
  assign count_en    = count_clear | (drop & ~&drop_count);

  sfd_clock_gate u_count_clock_gate (
    .clk     (clk),
    .en      (count_en),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (count_clear)
      drop_count <= '0;
    else
      drop_count <= drop_count + 16'd1;
  end

  always_comb begin
    push_record = push_data;
    if (push_status)
      push_record[19:4] = drop_count;
  end

  assign push_header = {push_kind, push_col, push_row};

  // ----------------------------------------------------------------
  // Record memory
  // ----------------------------------------------------------------

  logic        fetch;
  logic [45:0] fetch_data;

  sfd_rf_32x46 u_records (
    .clk     (clk),
`ifdef SFD_GATED_WRAPPERS
    .rst     (rst),
    .test_en (test_en),
`endif
    .rd_req  (fetch),
    .rd_addr (fetch_ptr[4:0]),
    .rd_data (fetch_data),
    .wr_req  (accept),
    .wr_addr (write_ptr[4:0]),
    .wr_data (push_record)
  );

  // ----------------------------------------------------------------
  // Header store
  // ----------------------------------------------------------------

  logic [17:0] header [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_header
    logic        load;
    logic        gated_clk;
    logic [17:0] header_q;

    assign load = rst | (accept & (write_ptr[4:0] == 5'(slot)));

    sfd_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk)
      header_q <= push_header;

    assign header[slot] = header_q;
  end

  // ----------------------------------------------------------------
  // Fetch
  // ----------------------------------------------------------------

  // Reads stay within five places (three in flight, the prefetch words
  // and the output register), which keeps one word a cycle going across
  // the three-cycle read latency while defect_ready stays high.
  logic [2:0] in_flight;
  logic [2:0] held;
  logic       out_full;
  logic [3:0] committed;
  logic       returned;

  assign committed = 4'(in_flight[0]) + 4'(in_flight[1]) + 4'(in_flight[2]) + 4'(held) + 4'(out_full);
  assign fetch     = ~rst & (fetch_ptr != write_ptr) & (committed < 4'(PREFETCH + 1));
  assign returned  = in_flight[2];

  // ----------------------------------------------------------------
  // Prefetch buffer
  // ----------------------------------------------------------------

  logic        send;
  logic        out_load;
  logic        buffer_push;
  logic        buffer_pop;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [45:0] buffer [PREFETCH];

  assign send        = defect_valid & defect_ready;
  assign out_load    = (~out_full | send) & ((held != 3'd0) | returned);
  assign buffer_pop  = out_load & (held != 3'd0);
  assign buffer_push = returned & ~(out_load & (held == 3'd0));

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_buffer
    logic        load;
    logic        gated_clk;
    logic [45:0] record_q;

    assign load = rst | (buffer_push & (buffer_write == 2'(entry)));

    sfd_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk)
      record_q <= fetch_data;

    assign buffer[entry] = record_q;
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  logic        out_gate_en;
  logic        out_clk;
  logic [45:0] out_record;
  logic [63:0] out_word;

  assign out_gate_en = rst | out_load;
  assign out_record  = (held != 3'd0) ? buffer[buffer_read] : fetch_data;

  sfd_clock_gate u_out_clock_gate (
    .clk     (clk),
    .en      (out_gate_en),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  // Cleared by rst, so that defect_data leaves reset known
  always_ff @(posedge out_clk) begin
    if (rst)
      out_word <= '0;
    else
      out_word <= {header[load_ptr], out_record};
  end

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  // defect_valid falls at every edge that sees port_hold, so the word in
  // the output register is withdrawn and kept. A word may still be sent
  // at the first such edge.
  logic out_full_next;

  assign out_full_next = out_load | (out_full & ~send);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy    <= '0;
      write_ptr    <= '0;
      fetch_ptr    <= '0;
      load_ptr     <= '0;
      in_flight    <= '0;
      held         <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
      out_full     <= 1'b0;
      defect_valid <= 1'b0;
    end
    else begin
      occupancy    <= occupancy + 6'(accept) - 6'(send);
      write_ptr    <= write_ptr + 6'(accept);
      fetch_ptr    <= fetch_ptr + 6'(fetch);
      load_ptr     <= load_ptr + 5'(out_load);
      in_flight    <= {in_flight[1:0], fetch};
      held         <= held + 3'(buffer_push) - 3'(buffer_pop);
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_read  <= buffer_read + 2'(buffer_pop);
      out_full     <= out_full_next;
      defect_valid <= out_full_next & ~port_hold;
    end
  end

  assign defect_data = out_word;

endmodule
