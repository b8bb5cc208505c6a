// ==================================================================
// sfd_pixel_in.sv : pixel port and asynchronous input FIFO
// ==================================================================

module sfd_pixel_in (
  input  logic        clk_pix,
  input  logic        pix_req,
  input  logic        core_req,
  input  logic        write_rst,
  input  logic [63:0] pixel_data,
  input  logic        pixel_cfg,
  input  logic        pixel_last,
  input  logic        pixel_valid,
  output logic        pixel_ready,

  input  logic        clk,
  input  logic        read_rst,
  input  logic        read_block,
  input  logic        core_busy,
  input  logic        test_en,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_cfg,
  output logic        head_last,
  input  logic        head_pop
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 66;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];
  logic [4:0]       write_gray;
  logic [4:0]       read_gray;

  // ----------------------------------------------------------------
  // Pointer synchronizers
  // ----------------------------------------------------------------

  logic [4:0] read_gray_pix;
  logic [4:0] write_gray_core;
  logic       accept_core;
  logic       accept_pix;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sfd_sync u_read_sync (
      .clk (clk_pix),
      .d   (read_gray[bit_index]),
      .q   (read_gray_pix[bit_index])
    );

    sfd_sync u_write_sync (
      .clk (clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );
  end

  sfd_sync u_accept_sync (
    .clk (clk_pix),
    .d   (accept_core),
    .q   (accept_pix)
  );

  logic flush_window;
  logic flush_core;

  sfd_sync u_flush_sync (
    .clk (clk),
    .d   (flush_window),
    .q   (flush_core)
  );

  // ================================================================
  // Pixel clock side
  // ================================================================

  logic             accept;
  logic             keep;
  logic             midline;
  logic             midline_next;
  logic             discard;
  logic             stale_accept;
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;
  logic [4:0]       write_bin;
  logic [4:0]       occupancy;
  logic             room;
  logic             ready_next;

  assign accept = pixel_valid & pixel_ready;

  // Pixel beats of the line cut by a core reset are taken and dropped
  assign keep = accept & (pixel_cfg | ~discard);

  // ----------------------------------------------------------------
  // Mid-line flag and discard
  // ----------------------------------------------------------------

  assign midline_next = (accept & ~pixel_cfg) ? ~pixel_last : midline;

  always_ff @(posedge clk_pix) begin
    if (pix_req) begin
      midline <= 1'b0;
      discard <= 1'b0;
    end else begin
      midline <= midline_next;
      if (core_req)
        discard <= midline_next;
      else if (accept & ~pixel_cfg & pixel_last)
        discard <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------

  logic stage_clk;

  sfd_clock_gate u_stage_gate (
    .clk     (clk_pix),
    .en      (keep),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= {pixel_cfg, pixel_last, pixel_data};
  end

  always_ff @(posedge clk_pix) begin
    if (write_rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= keep;
  end

  // ----------------------------------------------------------------
  // Write pointer and entries
  // ----------------------------------------------------------------

  // The write pointer returns to 0 one edge after the write side enters
  // reset, and the flush window covers that step from both sides. The
  // read side is held while the window, synchronized, is open, so a
  // pointer step of several bits never reaches a read side in use.
  logic flush_pointer;
  logic write_enable;

  always_ff @(posedge clk_pix) begin
    flush_pointer <= write_rst;
    flush_window  <= pix_req | core_req | write_rst | flush_pointer;
  end

  assign write_enable = stage_valid & ~write_rst & ~flush_pointer;

  always_ff @(posedge clk_pix) begin
    if (flush_pointer) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 5'd1;
      write_gray <= to_gray(write_bin + 5'd1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    sfd_clock_gate u_entry_gate (
      .clk     (clk_pix),
      .en      (write_enable & (write_bin[3:0] == 4'(index))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= stage_data;
    end

    assign entry[index] = value;
  end

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  // Occupancy seen from the write side, the staged beat included. The
  // read pointer arrives late, so the count can only be too high.
  assign occupancy = write_bin + {4'd0, stage_valid} - from_gray(read_gray_pix);
  assign room      = keep ? occupancy < 5'd15 : occupancy < 5'd16;

  // After a request the port waits until the core has been seen to close,
  // so that a short request cannot reopen it on a stale accept.
  always_ff @(posedge clk_pix) begin
    if ((pix_req | core_req) & accept_pix)
      stale_accept <= 1'b1;
    else if (~accept_pix)
      stale_accept <= 1'b0;
  end

  assign ready_next = ~pix_req & ~core_req & ~write_rst & ~flush_pointer & accept_pix & ~stale_accept & room;

  always_ff @(posedge clk_pix) begin
    pixel_ready <= ready_next;
  end

  // ================================================================
  // Core clock side
  // ================================================================

  logic [4:0] read_bin;
  logic       flush_core_delayed;
  logic       flush_awaited;
  logic       read_hold;
  logic       empty;
  logic       load;

  // One more edge of hold covers a pointer that synchronizes a cycle
  // later than the window.
  always_ff @(posedge clk) begin
    flush_core_delayed <= flush_core;
  end

  // A reset of the read side waits for the flush window that the same
  // request opens on the pixel side. A short core request can end here
  // before that window has crossed, and the old write pointer would then
  // let a beat of the old swath through.
  always_ff @(posedge clk) begin
    if (read_rst)
      flush_awaited <= 1'b1;
    else if (flush_core)
      flush_awaited <= 1'b0;
  end

  assign read_hold = read_rst | flush_awaited | flush_core | flush_core_delayed;
  assign empty     = read_gray == write_gray_core;
  assign load      = ~read_hold & ~read_block & ~empty & (~head_valid | head_pop);

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin  <= read_bin + 5'd1;
      read_gray <= to_gray(read_bin + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_hold | read_block)
      head_valid <= 1'b0;
    else if (load)
      head_valid <= 1'b1;
    else if (head_pop)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    accept_core <= ~read_hold & ~read_block & ~core_busy;
  end

  // ----------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------

  // The entry read here was written at least two clk_core edges before
  // its pointer arrived, so this clk_pix to clk_core path carries stable
  // data and is timed as a bounded crossing.
  logic head_clk;

  sfd_clock_gate u_head_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_cfg, head_last, head_data} <= entry[read_bin[3:0]];
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (~read_hold)
      assert (~head_pop | head_valid)
        else $error("sfd_pixel_in: pop without a head beat");
  end

  always_ff @(posedge clk_pix) begin
    if (write_enable)
      assert (write_bin - from_gray(read_gray_pix) < 5'd16)
        else $error("sfd_pixel_in: write into a full FIFO");
  end

endmodule
