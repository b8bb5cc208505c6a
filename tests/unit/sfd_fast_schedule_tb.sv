// ==================================================================
// sfd_fast_schedule_tb.sv : fixed points of the tile period
// ==================================================================

`timescale 1ns/1ps

module sfd_fast_schedule_tb;

  import sfd_pkg::*;

  localparam int W       = TRANSFORM_WIDTH;
  localparam int PERIODS = 6;
  localparam int ROW_START    = 40;
  localparam int COLUMN_START = 8;

  // Expected cycles of the period, from the depths of the pipeline
  localparam int LAG_A          = ROW_START - COLUMN_START + FFT_LATENCY + 7;
  localparam int LAG_B          = COLUMN_START - ROW_START + FFT_LATENCY + 71;
  localparam int GAIN_FIRST     = COLUMN_START + FFT_LATENCY - GAIN_LATENCY - 1;
  localparam int VISIT_FIRST    = COLUMN_START + FFT_LATENCY + 1;
  localparam int RESIDUAL_FIRST = ROW_START + FFT_LATENCY + 315;
  localparam int RESIDUAL_LAST  = RESIDUAL_FIRST + 64 * 23 + 2 * 23;

  // ----------------------------------------------------------------
  // Check counters
  // ----------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", message);
    end
  endfunction

  // ----------------------------------------------------------------
  // Engines and transposes
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic           period_start = 1'b0;
  tile_t          tile;

  logic           strip_rd_req;
  logic [5:0]     strip_rd_slot;
  logic [4:0]     strip_rd_beat;
  logic           a_rd_req;
  logic           a_rd_first;
  logic [2*W-1:0] a_rd_data;
  logic           a_wr_req;
  logic           a_wr_first;
  logic [2*W-1:0] a_wr_data;
  logic           b_rd_req;
  logic           b_rd_first;
  logic [2*W-1:0] b_rd_data;
  logic           b_wr_req;
  logic           b_wr_first;
  logic [2*W-1:0] b_wr_data;

  logic                res_valid;
  logic [4:0]          res_x;
  logic [4:0]          res_y;
  logic signed [W-1:0] res_value;
  logic                res_last;
  tile_t               res_tile;

  logic           visit_valid;
  logic           visit_first;
  logic [4:0]     visit_kr;
  logic [4:0]     visit_kc;
  logic [W-1:0]   visit_re;
  logic [W-1:0]   visit_im;
  tile_t          visit_tile;
  logic           gain_req;
  logic [4:0]     gain_kr;
  logic [4:0]     gain_kc;

  always_comb begin
    tile       = '0;
    tile.valid = 1'b1;
  end

  sfd_row_engine #(.W(W)) u_row (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .period_start  (period_start),
    .tile_rowf     (tile),
    .tile_rowi     (tile),
    .strip_rd_req  (strip_rd_req),
    .strip_rd_slot (strip_rd_slot),
    .strip_rd_beat (strip_rd_beat),
    .strip_rd_data (64'd0),
    .a_wr_req      (a_wr_req),
    .a_wr_first    (a_wr_first),
    .a_wr_data     (a_wr_data),
    .b_rd_req      (b_rd_req),
    .b_rd_first    (b_rd_first),
    .b_rd_data     (b_rd_data),
    .res_valid     (res_valid),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_value     (res_value),
    .res_last      (res_last),
    .res_tile      (res_tile)
  );

  sfd_column_engine #(.W(W)) u_column (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .period_start (period_start),
    .tile_col     (tile),
    .a_rd_req     (a_rd_req),
    .a_rd_first   (a_rd_first),
    .a_rd_data    (a_rd_data),
    .b_wr_req     (b_wr_req),
    .b_wr_first   (b_wr_first),
    .b_wr_data    (b_wr_data),
    .visit_valid  (visit_valid),
    .visit_first  (visit_first),
    .visit_kr     (visit_kr),
    .visit_kc     (visit_kc),
    .visit_re     (visit_re),
    .visit_im     (visit_im),
    .visit_tile   (visit_tile),
    .gain_req     (gain_req),
    .gain_kr      (gain_kr),
    .gain_kc      (gain_kc),
    .gain         (GAIN_UNITY)
  );

  sfd_transpose #(.W(W)) u_transpose_a (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .rd_req   (a_rd_req),
    .rd_first (a_rd_first),
    .rd_data  (a_rd_data),
    .wr_req   (a_wr_req),
    .wr_first (a_wr_first),
    .wr_data  (a_wr_data)
  );

  sfd_transpose #(.W(W)) u_transpose_b (
    .clk      (clk),
    .rst      (rst),
    .test_en  (1'b0),
    .rd_req   (b_rd_req),
    .rd_first (b_rd_first),
    .rd_data  (b_rd_data),
    .wr_req   (b_wr_req),
    .wr_first (b_wr_first),
    .wr_data  (b_wr_data)
  );

  // ----------------------------------------------------------------
  // Period starts
  // ----------------------------------------------------------------

  int count = 0;
  int periods = 0;

  always @(posedge clk) begin
    if (rst) begin
      count        <= 0;
      period_start <= 1'b0;
    end else begin
      count        <= (count == TILE_PERIOD - 1) ? 0 : count + 1;
      period_start <= count == 0;
      if (count == 0)
        periods <= periods + 1;
    end
  end

  // ----------------------------------------------------------------
  // Event cycles
  // ----------------------------------------------------------------

  // Each edge samples the cycle that ends there, numbered from the cycle
  // of period_start. A transpose access is timed at its memory request,
  // one cycle after the engine's request register.
  int now = -1;
  int read_a = -1;
  int write_a = -1;
  int read_b = -1;
  int write_b = -1;
  int gain_first = -1;
  int visit_start = -1;
  int visit_count = 0;
  int visit_end = -1;
  int residual_first = -1;
  int residual_last = -1;
  int residual_count = 0;
  int visits_checked = 0;
  int residuals_checked = 0;
  bit gain_req_q = 1'b0;

  always @(posedge clk) begin
    if (period_start)
      now = 0;
    else if (now >= 0)
      now++;
    gain_req_q <= gain_req;

    if (!rst && periods >= 3) begin
      if (a_rd_req && a_rd_first)
        read_a = now + 1;
      if (a_wr_req && a_wr_first)
        write_a = now + 1;
      if (b_rd_req && b_rd_first)
        read_b = now + 1;
      if (b_wr_req && b_wr_first)
        write_b = now + 1;
      if (gain_req && !gain_req_q && gain_kr == 5'd0 && gain_kc == 5'd0)
        gain_first = now;

      // Visits of column c, position t, run over the period boundary
      if (visit_valid && visit_first) begin
        visit_start = now;
        visit_count = 0;
      end
      if (visit_valid && visit_start >= 0) begin
        int expected;
        expected = (visit_start + 64 * (visit_count / 32) + visit_count % 32) % TILE_PERIOD;
        check(now == expected, $sformatf("visit %0d at cycle %0d, expected %0d", visit_count, now, expected));
        if (visit_count == 1023)
          visit_end = now;
        visit_count++;
        visits_checked++;
      end

      if (res_valid && res_x == 5'd0 && res_y == 5'd0) begin
        residual_first = now;
        residual_count = 0;
      end
      if (res_valid && residual_first >= 0) begin
        int expected;
        expected = residual_first + 64 * int'(res_y) + 2 * int'(res_x);
        check(now == expected, $sformatf("residual (%0d, %0d) at cycle %0d, expected %0d",
                                         res_y, res_x, now, expected));
        check(int'(res_y) == residual_count / 24 && int'(res_x) == residual_count % 24,
              $sformatf("residual %0d at (%0d, %0d)", residual_count, res_y, res_x));
        if (res_last)
          residual_last = now;
        residual_count++;
        residuals_checked++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (periods == PERIODS);
    @(posedge clk);

    $display("FFT_LATENCY %0d", FFT_LATENCY);
    $display("lag A %0d (transpose A read at %0d, write at %0d)", write_a - read_a, read_a, write_a);
    $display("lag B %0d (transpose B read at %0d, write at %0d)", write_b - read_b, read_b, write_b);
    $display("first gain request %0d", gain_first);
    $display("tracker visit of column c, position t: %0d + 64 c + t, column 31 ends at %0d of the next period",
             visit_start, visit_end);
    $display("residual pixel (y, x): %0d + 64 y + 2 x, first %0d, last %0d",
             residual_first, residual_first, residual_last);

    check(write_a - read_a == LAG_A, $sformatf("lag A %0d, expected %0d", write_a - read_a, LAG_A));
    check(write_b - read_b == LAG_B, $sformatf("lag B %0d, expected %0d", write_b - read_b, LAG_B));
    check(LAG_A <= 94 && LAG_B <= 94, "a lag above the bound of 94");
    check(gain_first == GAIN_FIRST, $sformatf("first gain request at %0d, expected %0d", gain_first, GAIN_FIRST));
    check(visit_start == VISIT_FIRST, $sformatf("first visit at %0d, expected %0d", visit_start, VISIT_FIRST));
    check(visit_end == (VISIT_FIRST + 64 * 31 + 31) % TILE_PERIOD, "last visit off its cycle");
    check(residual_first == RESIDUAL_FIRST,
          $sformatf("first residual at %0d, expected %0d", residual_first, RESIDUAL_FIRST));
    check(residual_last == RESIDUAL_LAST,
          $sformatf("last residual at %0d, expected %0d", residual_last, RESIDUAL_LAST));
    check(visits_checked >= 2048 && residuals_checked >= 2 * 576, "too few visits or residual pixels seen");

    $display("sfd_fast_schedule_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("schedule mismatches");
    $finish;
  end

endmodule
