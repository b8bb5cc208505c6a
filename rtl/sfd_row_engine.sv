// ==================================================================
// sfd_row_engine.sv : row transforms, strip reads and residual out
// ==================================================================

module sfd_row_engine
  import sfd_pkg::*;
#(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic                period_start,
  // verilator lint_off UNUSEDSIGNAL
  input  tile_t               tile_rowf,
  // verilator lint_on UNUSEDSIGNAL
  input  tile_t               tile_rowi,

  output logic                strip_rd_req,
  output logic [5:0]          strip_rd_slot,
  output logic [4:0]          strip_rd_beat,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]         strip_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                a_wr_req,
  output logic                a_wr_first,
  output logic [2*W-1:0]      a_wr_data,

  output logic                b_rd_req,
  output logic                b_rd_first,
  input  logic [2*W-1:0]      b_rd_data,

  output logic                res_valid,
  output logic [4:0]          res_x,
  output logic [4:0]          res_y,
  output logic signed [W-1:0] res_value,
  output logic                res_last,
  output tile_t               res_tile
);

  // ----------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------

  // Cycle, counted from period_start, in which sample 0 of row 0 enters
  // the core. Row frame f then enters at START + 32 f. The column engine
  // starts 32 cycles earlier, which gives both transposes a lag of
  // FFT_LATENCY + 39 cycles.
  localparam int START = 40;

  // Read of a transpose word from the request register to the core input
  localparam int TRANSPOSE_LATENCY = 5;

  // Residual pixel x of a row is read from the reorder buffer
  // RESIDUAL_DELAY + 2 (x - 4) cycles after position 0 of the row left
  // the core. The bit-reversed writes allow 24 to 28.
  localparam int RESIDUAL_DELAY = 26;

  // Each offset is the cycle of phase 0 of a step of the schedule
  localparam int REQUEST_OFFSET  = START - STRIP_READ_LATENCY - 3;
  localparam int INPUT_OFFSET    = START - 1;
  localparam int READ_OFFSET     = START + 32 - TRANSPOSE_LATENCY - 2;
  localparam int OUTPUT_OFFSET   = START + FFT_LATENCY;
  localparam int RESIDUAL_OFFSET = OUTPUT_OFFSET + 32 + RESIDUAL_DELAY;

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

  logic [10:0] request_phase;
  logic [10:0] input_phase;
  logic [10:0] read_phase;
  logic [10:0] output_phase;
  logic [10:0] residual_phase;

  assign request_phase  = cycle - 11'(REQUEST_OFFSET);
  assign input_phase    = cycle - 11'(INPUT_OFFSET);
  assign read_phase     = cycle - 11'(READ_OFFSET);
  assign output_phase   = cycle - 11'(OUTPUT_OFFSET);
  assign residual_phase = cycle - 11'(RESIDUAL_OFFSET);

  // ----------------------------------------------------------------
  // Strip reads
  // ----------------------------------------------------------------

  // Line 24 r + i lies in ring slot (24 r + i) mod 64, and tile column c
  // starts at beat 6 c.
  logic       request_load;
  logic       request_clk;
  logic       request_valid;
  logic [5:0] request_slot;
  logic [4:0] request_beat;

  assign request_load = request_phase == LAST_PHASE;

  sfd_clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_load | rst),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= tile_rowf.valid & period_ok;
      request_slot  <= {3'(tile_rowf.row[2:0] * 3'd3), 3'd0};
      request_beat  <= 5'(tile_rowf.col) * 5'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      strip_rd_req <= 1'b0;
    else
      strip_rd_req <= request_valid & !request_phase[5] & (request_phase[1:0] == 2'd0);
  end

  always_ff @(posedge clk) begin
    strip_rd_slot <= request_slot + {1'b0, request_phase[10:6]};
    strip_rd_beat <= request_beat + {2'd0, request_phase[4:2]};
  end

  // ----------------------------------------------------------------
  // Strip data
  // ----------------------------------------------------------------

  // A beat arrives every fourth cycle of a forward frame and is shifted
  // down one sample a cycle. Only the W - 2 bits of a pixel that make its
  // sample (p >> (18 - W)) are kept.
  localparam int SAMPLE = W - 2;

  logic [STRIP_READ_LATENCY-1:0] arrival;
  logic [4*SAMPLE-1:0]           beat_q;
  logic [4*SAMPLE-1:0]           beat_samples;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    assign beat_samples[SAMPLE*pixel +: SAMPLE] = strip_rd_data[16*pixel+18-W +: SAMPLE];
  end

  always_ff @(posedge clk) begin
    if (rst)
      arrival <= '0;
    else
      arrival <= {arrival[STRIP_READ_LATENCY-2:0], strip_rd_req};
  end

  always_ff @(posedge clk) begin
    if (arrival[STRIP_READ_LATENCY-1])
      beat_q <= beat_samples;
    else
      beat_q <= {{SAMPLE{1'b0}}, beat_q[4*SAMPLE-1:SAMPLE]};
  end

  // ----------------------------------------------------------------
  // Core input
  // ----------------------------------------------------------------

  // Even frames take pixels of tile_rowf, odd frames rows of the
  // column results from transpose B. An empty tile enters as zeros.
  logic                input_valid;
  logic                in_first_q;
  logic                in_inverse_q;
  logic signed [W-1:0] in_re_q;
  logic signed [W-1:0] in_im_q;
  logic signed [W-1:0] sample;

  assign sample = W'(beat_q[SAMPLE-1:0]);

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else if (input_phase == LAST_PHASE)
      input_valid <= tile_rowf.valid & period_ok;
  end

  always_ff @(posedge clk) begin
    in_first_q   <= input_phase[4:0] == 5'd0;
    in_inverse_q <= input_phase[5];
    if (input_phase[5]) begin
      in_re_q <= b_rd_data[2*W-1:W];
      in_im_q <= b_rd_data[W-1:0];
    end else begin
      in_re_q <= input_valid ? sample : '0;
      in_im_q <= '0;
    end
  end

  // ----------------------------------------------------------------
  // Transpose B reads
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
      b_rd_req   <= 1'b0;
      b_rd_first <= 1'b0;
    end else begin
      b_rd_req   <= read_live & !read_phase[5];
      b_rd_first <= read_live & (read_phase == 11'd0);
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
  // Transpose A writes
  // ----------------------------------------------------------------

  logic output_live;

  always_ff @(posedge clk) begin
    if (rst)
      output_live <= 1'b0;
    else if (output_phase == LAST_PHASE)
      output_live <= running_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_wr_req   <= 1'b0;
      a_wr_first <= 1'b0;
    end else begin
      a_wr_req   <= output_live & !output_phase[5];
      a_wr_first <= output_live & (output_phase == 11'd0);
    end
  end

  always_ff @(posedge clk)
    a_wr_data <= {fft_re, fft_im};

  // ----------------------------------------------------------------
  // Residual reorder buffer
  // ----------------------------------------------------------------

  // Inverse position t holds pixel x = bitrev(t). Only the window
  // pixels 4 to 27 are kept, one word each, written from the real part
  // in a_wr_data one cycle after the core output.
  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  logic [4:0] output_pixel;
  logic       keep_write;
  logic [4:0] keep_word;

  assign output_pixel = bitrev5(output_phase[4:0]);

  always_ff @(posedge clk) begin
    if (rst)
      keep_write <= 1'b0;
    else
      keep_write <= output_phase[5] & (output_pixel >= 5'd4) & (output_pixel <= 5'd27);
  end

  always_ff @(posedge clk)
    keep_word <= output_pixel - 5'd4;

  logic signed [W-1:0] kept [24];

  for (genvar word = 0; word < 24; word++) begin : g_kept
    logic                word_clk;
    logic signed [W-1:0] word_q;

    sfd_clock_gate u_word_gate (
      .clk     (clk),
      .en      ((keep_write & (keep_word == 5'(word))) | rst),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= a_wr_data[2*W-1:W];

    assign kept[word] = word_q;
  end

  // ----------------------------------------------------------------
  // Residual output
  // ----------------------------------------------------------------

  logic residual_load;
  logic residual_clk;

  assign residual_load = residual_phase == LAST_PHASE;

  sfd_clock_gate u_residual_gate (
    .clk     (clk),
    .en      (residual_load | rst),
    .test_en (test_en),
    .gclk    (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (rst) begin
      res_tile       <= '0;
    end else begin
      res_tile       <= tile_rowi;
      res_tile.valid <= tile_rowi.valid & period_ok;
    end
  end

  logic [4:0]          residual_row;
  logic [5:0]          residual_step;
  logic                residual_emit;
  logic signed [W-1:0] residual_word;

  assign residual_row  = residual_phase[10:6];
  assign residual_step = residual_phase[5:0];
  assign residual_emit = res_tile.valid
                         & (residual_row >= 5'd4) & (residual_row <= 5'd27)
                         & (residual_step < 6'd48) & !residual_step[0];

  always_comb begin
    residual_word = '0;
    for (int word = 0; word < 24; word++)
      if (residual_step[5:1] == 5'(word))
        residual_word = kept[word];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= residual_emit;
      res_last  <= residual_emit & (residual_row == 5'd27) & (residual_step == 6'd46);
    end
  end

  always_ff @(posedge clk) begin
    res_x     <= residual_step[5:1];
    res_y     <= residual_row - 5'd4;
    res_value <= residual_word;
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (period_start)
        assert (cycle == 11'd0)
          else $error("sfd_row_engine: period_start %0d cycles into a period", cycle);
      if (output_live) begin
        assert (fft_first == (output_phase[4:0] == 5'd0))
          else $error("sfd_row_engine: core output out of step with FFT_LATENCY");
        assert (fft_inverse == output_phase[5])
          else $error("sfd_row_engine: core output of the wrong direction");
      end
    end
  end

endmodule
