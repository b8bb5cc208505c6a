// ==================================================================
// sfd_column_engine.sv : column transforms, spectral mask and reorder
// ==================================================================

module sfd_column_engine
  import sfd_pkg::*;
#(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic                period_start,
  input  tile_t               tile_col,

  output logic                a_rd_req,
  output logic                a_rd_first,
  input  logic [2*W-1:0]      a_rd_data,

  output logic                b_wr_req,
  output logic                b_wr_first,
  output logic [2*W-1:0]      b_wr_data,

  output logic                visit_valid,
  output logic                visit_first,
  output logic [4:0]          visit_kr,
  output logic [4:0]          visit_kc,
  output logic [W-1:0]        visit_re,
  output logic [W-1:0]        visit_im,
  output tile_t               visit_tile,

  output logic                gain_req,
  output logic [4:0]          gain_kr,
  output logic [4:0]          gain_kc,
  input  logic [15:0]         gain
);

  // ----------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------

  // Cycle, counted from period_start, in which sample 0 of column 0
  // enters the core. Column frame f then enters at START + 32 f, the
  // inverse of column c in frame 2c + 3. The row engine starts 32 cycles
  // later, which balances the two transpose lags.
  localparam int START = 8;

  // Read of a transpose word from the request register to the core input
  localparam int TRANSPOSE_LATENCY = 5;

  // Each offset is the cycle of phase 0 of a step of the schedule
  localparam int READ_OFFSET   = START - TRANSPOSE_LATENCY - 2;
  localparam int INPUT_OFFSET  = START - 1;
  localparam int GAIN_OFFSET   = START + FFT_LATENCY - GAIN_LATENCY - 2;
  localparam int OUTPUT_OFFSET = START + FFT_LATENCY;
  localparam int WRITE_OFFSET  = OUTPUT_OFFSET + 96;

  localparam logic [10:0] LAST_PHASE = 11'd2047;

  // ----------------------------------------------------------------
  // Period counter
  // ----------------------------------------------------------------

  logic [10:0] cycle;
  logic        running;
  logic        running_now;
  logic        period_ok;

  assign running_now = running | period_start;

  // The count waits at 0 until the first period_start and then wraps
  // every 2,048 cycles, so period_start only has to start it. period_ok
  // marks a period that began with period_start, so a stalled sequencer
  // gives empty tiles instead of repeating the last ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle     <= 11'd0;
      running   <= 1'b0;
      period_ok <= 1'b0;
    end else begin
      cycle     <= running_now ? cycle + 11'd1 : 11'd0;
      running   <= running_now;
      period_ok <= period_start | (period_ok & (cycle != LAST_PHASE));
    end
  end

  logic [10:0] read_phase;
  logic [6:0]  input_phase;
  logic [10:0] gain_phase;
  logic [10:0] output_phase;
  logic [10:0] write_phase;

  assign read_phase   = cycle - 11'(READ_OFFSET);
  assign input_phase  = 7'(cycle - 11'(INPUT_OFFSET));
  assign gain_phase   = cycle - 11'(GAIN_OFFSET);
  assign output_phase = cycle - 11'(OUTPUT_OFFSET);
  assign write_phase  = cycle - 11'(WRITE_OFFSET);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ----------------------------------------------------------------
  // Transpose A reads
  // ----------------------------------------------------------------

  logic read_live;

  always_ff @(posedge clk) begin
    if (rst)
      read_live <= 1'b0;
    else if (read_phase == LAST_PHASE)
      read_live <= running_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_rd_req   <= 1'b0;
      a_rd_first <= 1'b0;
    end else begin
      a_rd_req   <= read_live & !read_phase[5];
      a_rd_first <= read_live & (read_phase == 11'd0);
    end
  end

  // ----------------------------------------------------------------
  // Reorder buffer
  // ----------------------------------------------------------------

  // Column c is written to bank c mod 2 at word kr as it leaves the mask
  // multiply, and read in natural order of kr by its inverse frame.
  logic           order_write;
  logic [5:0]     order_word;
  logic [2*W-1:0] order_data;
  logic [2*W-1:0] order [64];

  for (genvar word = 0; word < 64; word++) begin : g_order
    logic           word_clk;
    logic [2*W-1:0] word_q;

    sfd_clock_gate u_word_gate (
      .clk     (clk),
      .en      ((order_write & (order_word == 6'(word))) | rst),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= order_data;

    assign order[word] = word_q;
  end

  // ----------------------------------------------------------------
  // Core input
  // ----------------------------------------------------------------

  // Inverse frame 2m + 1 carries column m - 1, from bank !m[0]
  logic                in_first_q;
  logic                in_inverse_q;
  logic signed [W-1:0] in_re_q;
  logic signed [W-1:0] in_im_q;
  logic [2*W-1:0]      order_read;

  assign order_read = order[{!input_phase[6], input_phase[4:0]}];

  always_ff @(posedge clk) begin
    in_first_q   <= input_phase[4:0] == 5'd0;
    in_inverse_q <= input_phase[5];
    if (input_phase[5]) begin
      in_re_q <= order_read[2*W-1:W];
      in_im_q <= order_read[W-1:0];
    end else begin
      in_re_q <= a_rd_data[2*W-1:W];
      in_im_q <= a_rd_data[W-1:0];
    end
  end

  // ----------------------------------------------------------------
  // Transform core
  // ----------------------------------------------------------------

  logic                fft_first;
  logic                fft_inverse;
  logic signed [W-1:0] fft_re;
  logic signed [W-1:0] fft_im;

  sfd_fft32 #(.W(W)) u_fft (
    .clk         (clk),
    .in_first    (in_first_q),
    .in_inverse  (in_inverse_q),
    .in_re       (in_re_q),
    .in_im       (in_im_q),
    .out_first   (fft_first),
    .out_inverse (fft_inverse),
    .out_re      (fft_re),
    .out_im      (fft_im)
  );

  // ----------------------------------------------------------------
  // Tile of the forward output
  // ----------------------------------------------------------------

  // Loaded two cycles ahead of column 0, because the gain of bin (0,0)
  // is chosen one cycle ahead of the multiply.
  logic tile_load;
  logic tile_clk;

  assign tile_load = output_phase == LAST_PHASE - 11'd1;

  sfd_clock_gate u_tile_gate (
    .clk     (clk),
    .en      (tile_load | rst),
    .test_en (test_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      visit_tile       <= '0;
    end else begin
      visit_tile       <= tile_col;
      visit_tile.valid <= tile_col.valid & period_ok;
    end
  end

  // ----------------------------------------------------------------
  // Gain requests
  // ----------------------------------------------------------------

  // Requests run GAIN_LATENCY + 1 cycles ahead of the core output, since
  // the answer is registered here before the multiply.
  logic gain_live;

  always_ff @(posedge clk) begin
    if (rst)
      gain_live <= 1'b0;
    else if (gain_phase == LAST_PHASE)
      gain_live <= running_now;
  end

  always_ff @(posedge clk) begin
    if (rst)
      gain_req <= 1'b0;
    else
      gain_req <= gain_live & !gain_phase[5];
  end

  always_ff @(posedge clk) begin
    gain_kr <= bitrev5(gain_phase[4:0]);
    gain_kc <= gain_phase[10:6];
  end

  // Bins (0,0) and (16,16) take the tile's own gains. Position 1 of
  // column 16 holds kr = 16.
  logic [15:0] gain_q;

  always_ff @(posedge clk) begin
    if (output_phase == LAST_PHASE)
      gain_q <= visit_tile.settings.dc_gain;
    else if (output_phase == 11'd1024)
      gain_q <= visit_tile.settings.nyq_gain;
    else
      gain_q <= gain;
  end

  // ----------------------------------------------------------------
  // Visits
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid <= 1'b0;
      visit_first <= 1'b0;
    end else begin
      visit_valid <= visit_tile.valid & !output_phase[5];
      visit_first <= visit_tile.valid & (output_phase == 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    visit_kr <= bitrev5(output_phase[4:0]);
    visit_kc <= output_phase[10:6];
    visit_re <= fft_re;
    visit_im <= fft_im;
  end

  // ----------------------------------------------------------------
  // Mask multiply
  // ----------------------------------------------------------------

  // Y = sat((S G + 16384) >>> 15), with G split into four nibbles. The
  // partial products, their sum with rounding and saturation, and the
  // write into the reorder buffer take one cycle each.
  localparam int PARTIAL = W + 5;
  localparam int SUM     = W + 18;

  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  logic [3:0][PARTIAL-1:0] re_part_q;
  logic [3:0][PARTIAL-1:0] im_part_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      re_part_q[k] <= PARTIAL'(fft_re * $signed({1'b0, gain_q[4*k +: 4]}));
      im_part_q[k] <= PARTIAL'(fft_im * $signed({1'b0, gain_q[4*k +: 4]}));
    end
  end

  function automatic logic signed [W-1:0] scale(input logic [3:0][PARTIAL-1:0] part);
    logic signed [SUM-1:0] total;
    logic signed [SUM-1:0] shifted;
    total = SUM'(16384);
    for (int k = 0; k < 4; k++)
      total = total + (SUM'($signed(part[k])) <<< (4 * k));
    shifted = total >>> 15;
    if (shifted > SUM'(MAXIMUM))
      return MAXIMUM;
    else if (shifted < SUM'(MINIMUM))
      return MINIMUM;
    else
      return shifted[W-1:0];
  endfunction

  logic signed [W-1:0] masked_re_q;
  logic signed [W-1:0] masked_im_q;

  always_ff @(posedge clk) begin
    masked_re_q <= scale(re_part_q);
    masked_im_q <= scale(im_part_q);
  end

  // Write controls, two cycles behind the core output
  logic       partial_write;
  logic [5:0] partial_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_write <= 1'b0;
      order_write   <= 1'b0;
    end else begin
      partial_write <= !output_phase[5];
      order_write   <= partial_write;
    end
  end

  always_ff @(posedge clk) begin
    partial_word <= {output_phase[6], bitrev5(output_phase[4:0])};
    order_word   <= partial_word;
  end

  assign order_data = {masked_re_q, masked_im_q};

  // ----------------------------------------------------------------
  // Transpose B writes
  // ----------------------------------------------------------------

  // Column 31 of a tile is written in the next period, so the first
  // period after reset starts its writes with column 0.
  logic write_live;

  always_ff @(posedge clk) begin
    if (rst)
      write_live <= 1'b0;
    else if (write_phase == LAST_PHASE)
      write_live <= running_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_wr_req   <= 1'b0;
      b_wr_first <= 1'b0;
    end else begin
      b_wr_req   <= write_live & !write_phase[5];
      b_wr_first <= write_live & (write_phase == 11'd0);
    end
  end

  always_ff @(posedge clk)
    b_wr_data <= {fft_re, fft_im};

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  logic output_live;

  always_ff @(posedge clk) begin
    if (rst)
      output_live <= 1'b0;
    else if (output_phase == LAST_PHASE)
      output_live <= running_now;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (period_start)
        assert (cycle == 11'd0)
          else $error("sfd_column_engine: period_start %0d cycles into a period", cycle);
      if (output_live) begin
        assert (fft_first == (output_phase[4:0] == 5'd0))
          else $error("sfd_column_engine: core output out of step with FFT_LATENCY");
        assert (fft_inverse == output_phase[5])
          else $error("sfd_column_engine: core output of the wrong direction");
      end
    end
  end

endmodule
