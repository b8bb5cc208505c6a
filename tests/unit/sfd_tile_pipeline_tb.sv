// ==================================================================
// sfd_tile_pipeline_tb.sv : row and column engines with transposes
// ==================================================================

`timescale 1ns/1ps

module sfd_tile_pipeline_tb;

  import sfd_pkg::*;

  parameter int W    = TRANSFORM_WIDTH;
  parameter int SEED = 1;

  localparam int TILES       = 14;
  localparam int LINES       = 104;
  localparam int RESET_TILE  = 6;
  localparam int RESET_CYCLE = 1000;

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
  // Reference transform
  // ----------------------------------------------------------------

  function automatic int saturate(input longint value);
    longint top;
    top = (longint'(1) <<< (W - 1)) - 1;
    if (value > top)
      return int'(top);
    if (value < -top - 1)
      return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int bitrev(input int value);
    int result;
    result = 0;
    for (int k = 0; k < 5; k++)
      if (value & (1 << k))
        result |= 1 << (4 - k);
    return result;
  endfunction

  int cosine [32];
  int sine   [32];

  function automatic void butterfly(ref int re[32], ref int im[32], input int a, input int b, input bit inverse);
    longint sum_re;
    longint sum_im;
    longint dif_re;
    longint dif_im;
    sum_re = longint'(re[a]) + re[b];
    sum_im = longint'(im[a]) + im[b];
    dif_re = longint'(re[a]) - re[b];
    dif_im = longint'(im[a]) - im[b];
    if (!inverse) begin
      sum_re = (sum_re + 1) >>> 1;
      sum_im = (sum_im + 1) >>> 1;
      dif_re = (dif_re + 1) >>> 1;
      dif_im = (dif_im + 1) >>> 1;
    end
    re[a] = saturate(sum_re);
    im[a] = saturate(sum_im);
    re[b] = saturate(dif_re);
    im[b] = saturate(dif_im);
  endfunction

  function automatic void rotate(ref int re[32], ref int im[32], input int a, input bit inverse);
    int old_re;
    old_re = re[a];
    if (!inverse) begin
      re[a] = im[a];
      im[a] = saturate(-longint'(old_re));
    end else begin
      re[a] = saturate(-longint'(im[a]));
      im[a] = old_re;
    end
  endfunction

  function automatic void twiddle(ref int re[32], ref int im[32], input int a, input int e, input bit inverse);
    longint c;
    longint s;
    longint new_re;
    longint new_im;
    c = cosine[e];
    s = inverse ? -sine[e] : sine[e];
    new_re = (longint'(re[a]) * c - longint'(im[a]) * s + 8192) >>> 14;
    new_im = (longint'(re[a]) * s + longint'(im[a]) * c + 8192) >>> 14;
    re[a] = saturate(new_re);
    im[a] = saturate(new_im);
  endfunction

  // Position t of the result holds bin bitrev(t)
  function automatic void transform(ref int re[32], ref int im[32], input bit inverse);
    for (int t = 0; t < 16; t++)
      butterfly(re, im, t, t + 16, inverse);
    for (int t = 0; t < 32; t++)
      if (((t >> 3) & 1) == 0) begin
        if ((t >> 4) & 1)
          rotate(re, im, t + 8, inverse);
        butterfly(re, im, t, t + 8, inverse);
      end
    for (int t = 0; t < 32; t++)
      twiddle(re, im, t, (t % 8) * (((t >> 4) & 1) + 2 * ((t >> 3) & 1)), inverse);
    for (int t = 0; t < 32; t++)
      if (((t >> 2) & 1) == 0)
        butterfly(re, im, t, t + 4, inverse);
    for (int t = 0; t < 32; t++)
      if (((t >> 1) & 1) == 0) begin
        if ((t >> 2) & 1)
          rotate(re, im, t + 2, inverse);
        butterfly(re, im, t, t + 2, inverse);
      end
    for (int t = 0; t < 32; t++)
      twiddle(re, im, t, 4 * (t & 1) * (((t >> 2) & 1) + 2 * ((t >> 1) & 1)), inverse);
    for (int t = 0; t < 32; t += 2)
      butterfly(re, im, t, t + 1, inverse);
  endfunction

  // ----------------------------------------------------------------
  // Test tiles
  // ----------------------------------------------------------------

  logic [15:0] image [LINES][128];

  typedef struct {
    tile_t    tile;
    int       gains [32][32];
    int       spectrum_re [32][32];
    int       spectrum_im [32][32];
    int       residual [32][32];
  } case_t;

  case_t cases [TILES];
  int    clamped_residual = 0;
  int    clamped_masked = 0;

  function automatic void place_tile(input int index, input int row, input int col);
    cases[index].tile.valid = 1'b1;
    cases[index].tile.row   = 13'(row);
    cases[index].tile.col   = 3'(col);
  endfunction

  function automatic int mirror(input int k);
    return (32 - k) % 32;
  endfunction

  // Gain sets: 0 unity, 1 notched, 2 random over the full range
  function automatic void make_gains(input int index, input int kind);
    for (int kr = 0; kr < 32; kr++)
      for (int kc = 0; kc < 32; kc++) begin
        int value;
        case (kind)
          0: value = 32768;
          1: value = ($urandom % 5 == 0) ? 0 : (($urandom % 4 == 0) ? 16384 + $urandom % 40000 : 32768);
          default: value = $urandom % 65536;
        endcase
        cases[index].gains[kr][kc] = value;
      end
    for (int kr = 0; kr < 32; kr++)
      for (int kc = 17; kc < 32; kc++)
        cases[index].gains[kr][kc] = cases[index].gains[mirror(kr)][mirror(kc)];
    for (int kr = 17; kr < 32; kr++) begin
      cases[index].gains[kr][0]  = cases[index].gains[mirror(kr)][0];
      cases[index].gains[kr][16] = cases[index].gains[mirror(kr)][16];
    end
  endfunction

  function automatic void reference(input int index);
    int re [32];
    int im [32];
    int rows_re [32][32];
    int rows_im [32][32];
    int masked_re [32][32];
    int masked_im [32][32];
    int back_re [32][32];
    int back_im [32][32];
    int line;
    int first;

    line  = 24 * int'(cases[index].tile.row);
    first = 24 * int'(cases[index].tile.col);

    for (int i = 0; i < 32; i++) begin
      for (int x = 0; x < 32; x++) begin
        re[x] = int'(image[(line + i) % LINES][first + x] >> (18 - W));
        im[x] = 0;
      end
      transform(re, im, 1'b0);
      for (int t = 0; t < 32; t++) begin
        rows_re[i][bitrev(t)] = re[t];
        rows_im[i][bitrev(t)] = im[t];
      end
    end

    for (int kc = 0; kc < 32; kc++) begin
      for (int i = 0; i < 32; i++) begin
        re[i] = rows_re[i][kc];
        im[i] = rows_im[i][kc];
      end
      transform(re, im, 1'b0);
      for (int t = 0; t < 32; t++) begin
        cases[index].spectrum_re[bitrev(t)][kc] = re[t];
        cases[index].spectrum_im[bitrev(t)][kc] = im[t];
      end
    end

    for (int kr = 0; kr < 32; kr++)
      for (int kc = 0; kc < 32; kc++) begin
        longint g;
        if (kr == 0 && kc == 0)
          g = cases[index].tile.settings.dc_gain;
        else if (kr == 16 && kc == 16)
          g = cases[index].tile.settings.nyq_gain;
        else
          g = cases[index].gains[kr][kc];
        masked_re[kr][kc] = saturate((longint'(cases[index].spectrum_re[kr][kc]) * g + 16384) >>> 15);
        masked_im[kr][kc] = saturate((longint'(cases[index].spectrum_im[kr][kc]) * g + 16384) >>> 15);
        if (masked_re[kr][kc] != (longint'(cases[index].spectrum_re[kr][kc]) * g + 16384) >>> 15 ||
            masked_im[kr][kc] != (longint'(cases[index].spectrum_im[kr][kc]) * g + 16384) >>> 15)
          clamped_masked++;
      end

    for (int kc = 0; kc < 32; kc++) begin
      for (int kr = 0; kr < 32; kr++) begin
        re[kr] = masked_re[kr][kc];
        im[kr] = masked_im[kr][kc];
      end
      transform(re, im, 1'b1);
      for (int t = 0; t < 32; t++) begin
        back_re[bitrev(t)][kc] = re[t];
        back_im[bitrev(t)][kc] = im[t];
      end
    end

    for (int i = 0; i < 32; i++) begin
      for (int kc = 0; kc < 32; kc++) begin
        re[kc] = back_re[i][kc];
        im[kc] = back_im[i][kc];
      end
      transform(re, im, 1'b1);
      for (int t = 0; t < 32; t++) begin
        cases[index].residual[i][bitrev(t)] = re[t];
        if (re[t] == saturate(longint'(1) <<< W) || re[t] == saturate(-(longint'(1) <<< W)))
          clamped_residual++;
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  always #0.5 clk = ~clk;

  logic           period_start = 1'b0;
  tile_t          tile_rowf = '0;
  tile_t          tile_col = '0;
  tile_t          tile_rowi = '0;

  logic           strip_rd_req;
  logic [5:0]     strip_rd_slot;
  logic [4:0]     strip_rd_beat;
  logic [63:0]    strip_rd_data;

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
  logic [15:0]    gain;

  sfd_row_engine #(.W(W)) u_row (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .period_start  (period_start),
    .tile_rowf     (tile_rowf),
    .tile_rowi     (tile_rowi),
    .strip_rd_req  (strip_rd_req),
    .strip_rd_slot (strip_rd_slot),
    .strip_rd_beat (strip_rd_beat),
    .strip_rd_data (strip_rd_data),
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
    .test_en      (test_en),
    .period_start (period_start),
    .tile_col     (tile_col),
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
    .gain         (gain)
  );

  sfd_transpose #(.W(W)) u_transpose_a (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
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
    .test_en  (test_en),
    .rd_req   (b_rd_req),
    .rd_first (b_rd_first),
    .rd_data  (b_rd_data),
    .wr_req   (b_wr_req),
    .wr_first (b_wr_first),
    .wr_data  (b_wr_data)
  );

  // ----------------------------------------------------------------
  // Sequencer stand-in
  // ----------------------------------------------------------------

  // The descriptors shift every period. A core reset in the middle of
  // the period of tile RESET_TILE empties the pipeline, and the periods
  // start again with the next tile.
  int cycle = 0;
  int next_case = 0;
  int rowf_case = -1;
  int col_case = -1;
  int rowi_case = -1;
  int period_cycle = 0;
  int start_cycle = -1;
  bit started = 1'b0;
  bit finished = 1'b0;

  function automatic tile_t scheduled(input int index);
    if (index >= 0 && index < TILES)
      return cases[index].tile;
    return '0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      period_start <= 1'b0;
      started      <= 1'b0;
      rowf_case    <= -1;
      col_case     <= -1;
      rowi_case    <= -1;
      tile_rowf    <= '0;
      tile_col     <= '0;
      tile_rowi    <= '0;
    end else if ((!started && cycle == start_cycle) || (started && period_cycle == 2047)) begin
      period_start <= 1'b1;
      started      <= 1'b1;
      period_cycle <= 0;
      rowf_case    <= next_case < TILES ? next_case : -1;
      col_case     <= rowf_case;
      rowi_case    <= col_case;
      tile_rowf    <= scheduled(next_case);
      tile_col     <= scheduled(rowf_case);
      tile_rowi    <= scheduled(col_case);
      next_case    <= next_case + 1;
      if (next_case >= TILES && rowf_case < 0 && col_case < 0 && rowi_case < 0)
        finished <= 1'b1;
    end else begin
      period_start <= 1'b0;
      period_cycle <= period_cycle + 1;
    end
  end

  // ----------------------------------------------------------------
  // Strip buffer stand-in
  // ----------------------------------------------------------------

  // Data returns exactly four cycles after the request. Other cycles
  // carry noise, so a read taken a cycle off is seen.
  logic [63:0] strip_pipe [3];
  int          last_request = -100;
  int          requests [TILES];

  function automatic logic [63:0] strip_word(input logic [5:0] slot, input logic [4:0] beat, input tile_t tile);
    int row_line;
    int offset;
    logic [63:0] word;
    row_line = 24 * int'(tile.row);
    offset   = (int'(slot) - row_line) & 63;
    check(tile.valid, "strip read for an empty tile");
    check(offset < 32, $sformatf("strip slot %0d outside tile row %0d", slot, tile.row));
    check(int'(beat) >= 6 * int'(tile.col) && int'(beat) < 6 * int'(tile.col) + 8,
          $sformatf("strip beat %0d outside tile column %0d", beat, tile.col));
    for (int k = 0; k < 4; k++)
      word[16*k +: 16] = image[(row_line + offset) % LINES][(4 * int'(beat) + k) % 128];
    return word;
  endfunction

  always @(posedge clk) begin
    strip_rd_data <= strip_pipe[2];
    strip_pipe[2] <= strip_pipe[1];
    strip_pipe[1] <= strip_pipe[0];
    strip_pipe[0] <= {$urandom, $urandom};
    if (!rst && strip_rd_req) begin
      check(cycle - 1 - last_request >= 4, "strip requests closer than four cycles");
      last_request = cycle - 1;
      if (rowf_case >= 0)
        requests[rowf_case]++;
      strip_pipe[0] <= strip_word(strip_rd_slot, strip_rd_beat, tile_rowf);
    end
  end

  // ----------------------------------------------------------------
  // Peak tracker stand-in
  // ----------------------------------------------------------------

  // The answer for (0,0) and (16,16) is noise, since the engine must
  // use the tile's own gains there.
  logic [15:0] gain_pipe [4];
  int          gain_case = -1;
  int          gain_count = 0;

  always @(posedge clk) begin
    gain          <= gain_pipe[3];
    gain_pipe[3]  <= gain_pipe[2];
    gain_pipe[2]  <= gain_pipe[1];
    gain_pipe[1]  <= gain_pipe[0];
    gain_pipe[0]  <= 16'($urandom);
    if (!rst && gain_req) begin
      if (gain_kc == 5'd0 && gain_kr == 5'd0) begin
        gain_case  = col_case;
        gain_count = 0;
      end
      check(gain_kr == 5'(bitrev(gain_count % 32)) && gain_kc == 5'(gain_count / 32),
            $sformatf("gain request %0d for (%0d, %0d)", gain_count, gain_kr, gain_kc));
      gain_count++;
      if (gain_case >= 0 && gain_case < TILES && !((gain_kr == 0 && gain_kc == 0) || (gain_kr == 16 && gain_kc == 16)))
        gain_pipe[0] <= 16'(cases[gain_case].gains[gain_kr][gain_kc]);
    end
  end

  // ----------------------------------------------------------------
  // Visit checker
  // ----------------------------------------------------------------

  int visit_case = -1;
  int visit_count = 0;
  int visit_start = 0;
  int visits_seen [TILES];

  always @(posedge clk) begin
    if (!rst && visit_valid) begin
      int kr;
      int kc;
      if (visit_first) begin
        visit_case  = -1;
        for (int n = 0; n < TILES; n++)
          if (cases[n].tile.valid && cases[n].tile.row == visit_tile.row && cases[n].tile.col == visit_tile.col)
            visit_case = n;
        visit_count = 0;
        visit_start = cycle - 1;
        check(visit_case >= 0 && visit_tile.valid, "visits of an unknown tile");
        if (visit_case >= 0)
          check(visit_tile == cases[visit_case].tile, "visit_tile differs from the tile");
      end
      check(visit_case >= 0, "visit before visit_first");
      check(cycle - 1 == visit_start + 64 * (visit_count / 32) + visit_count % 32,
            $sformatf("visit %0d off its cycle", visit_count));
      kc = visit_count / 32;
      kr = bitrev(visit_count % 32);
      check(visit_kr == 5'(kr) && visit_kc == 5'(kc), $sformatf("visit %0d at bin (%0d, %0d)", visit_count, visit_kr, visit_kc));
      if (visit_case >= 0) begin
        check($signed(visit_re) == W'(cases[visit_case].spectrum_re[kr][kc]) &&
              $signed(visit_im) == W'(cases[visit_case].spectrum_im[kr][kc]),
              $sformatf("tile %0d bin (%0d, %0d): (%0d, %0d), expected (%0d, %0d)", visit_case, kr, kc,
                        $signed(visit_re), $signed(visit_im),
                        cases[visit_case].spectrum_re[kr][kc], cases[visit_case].spectrum_im[kr][kc]));
        visits_seen[visit_case]++;
      end
      visit_count++;
    end
  end

  // ----------------------------------------------------------------
  // Residual checker
  // ----------------------------------------------------------------

  int residual_case = -1;
  int residual_count = 0;
  int residuals_seen [TILES];
  logic res_valid_q = 1'b0;

  always @(posedge clk) begin
    res_valid_q <= res_valid;
    if (!rst && res_valid) begin
      check(!res_valid_q, "residual pixels in consecutive cycles");
      if (res_x == 0 && res_y == 0) begin
        residual_case = -1;
        for (int n = 0; n < TILES; n++)
          if (cases[n].tile.valid && cases[n].tile.row == res_tile.row && cases[n].tile.col == res_tile.col)
            residual_case = n;
        residual_count = 0;
        check(residual_case >= 0 && res_tile.valid, "residual of an unknown tile");
      end
      check(residual_case >= 0, "residual before pixel (0, 0)");
      if (residual_case >= 0) begin
        int y;
        int x;
        y = residual_count / 24;
        x = residual_count % 24;
        check(res_tile == cases[residual_case].tile, "res_tile differs from the tile");
        check(res_x == 5'(x) && res_y == 5'(y), $sformatf("residual %0d at (%0d, %0d)", residual_count, res_x, res_y));
        check(res_last == (x == 23 && y == 23), "res_last misplaced");
        check(res_value == W'(cases[residual_case].residual[y + 4][x + 4]),
              $sformatf("tile %0d residual (%0d, %0d): %0d, expected %0d", residual_case, y, x,
                        res_value, cases[residual_case].residual[y + 4][x + 4]));
        residuals_seen[residual_case]++;
      end
      residual_count++;
    end
  end

  // ----------------------------------------------------------------
  // Control outputs known
  // ----------------------------------------------------------------

  int unknown_cycles = 0;

  always @(posedge clk) begin
    if (!rst && $isunknown({strip_rd_req, a_rd_req, a_rd_first, a_wr_req, a_wr_first, b_rd_req, b_rd_first,
                            b_wr_req, b_wr_first, res_valid, res_last, res_tile.valid, visit_valid,
                            visit_first, visit_tile.valid, gain_req}))
      unknown_cycles++;
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  initial begin
    void'($urandom(SEED));

    for (int e = 0; e < 32; e++) begin
      cosine[e] = int'($cos(2.0 * 3.14159265358979323846 * e / 32.0) * 16384.0);
      sine[e]   = -int'($sin(2.0 * 3.14159265358979323846 * e / 32.0) * 16384.0);
    end
    check(cosine[0] == 16384 && cosine[1] == 16069 && cosine[2] == 15137 && cosine[3] == 13623 &&
          cosine[4] == 11585 && cosine[5] == 9102 && cosine[6] == 6270 && cosine[7] == 3196 && cosine[8] == 0,
          "twiddle table");

    for (int line = 0; line < LINES; line++)
      for (int x = 0; x < 128; x++)
        image[line][x] = 16'($urandom);

    // Tile rows 2, 3 and 5 wrap around the ring. Tile 4 lies mostly on
    // a white area and tile 5 on a checkerboard, for saturation.
    for (int line = 48; line < 80; line++)
      for (int x = 24; x < 56; x++)
        image[line][x] = 16'hffff;
    for (int line = 72; line < 104; line++)
      for (int x = 48; x < 80; x++)
        image[line][x] = ((line + x) % 2 == 0) ? 16'hffff : 16'h0000;

    for (int n = 0; n < TILES; n++) begin
      cases[n].tile = '0;
      cases[n].tile.settings.dc_gain  = 16'd32768;
      cases[n].tile.settings.nyq_gain = 16'd32768;
      cases[n].tile.settings.learn    = 1'b1;
      for (int c = 0; c < 5; c++)
        cases[n].tile.settings.threshold[c] = 16'($urandom);
    end

    // Valid tiles, with empty periods at 2, 7, 8 and 13
    place_tile(0, 0, 0);
    place_tile(1, 0, 1);
    place_tile(3, 1, 4);
    place_tile(4, 2, 1);
    place_tile(5, 3, 2);
    place_tile(6, 2, 4);
    place_tile(9, 8, 3);
    place_tile(10, 5, 0);
    place_tile(11, 4, 1);
    place_tile(12, 1, 2);

    cases[0].tile.settings.dc_gain  = 16'd32768;
    cases[1].tile.settings.dc_gain  = 16'd0;
    cases[3].tile.settings.dc_gain  = 16'd0;
    cases[3].tile.settings.nyq_gain = 16'd12345;
    cases[4].tile.settings.dc_gain  = 16'd65535;
    cases[5].tile.settings.dc_gain  = 16'd40000;
    cases[5].tile.settings.nyq_gain = 16'd65535;
    cases[6].tile.settings.dc_gain  = 16'($urandom);
    cases[6].tile.settings.nyq_gain = 16'($urandom);
    cases[9].tile.settings.dc_gain  = 16'd0;
    cases[10].tile.settings.dc_gain = 16'd1;

    make_gains(0, 0);
    make_gains(1, 0);
    make_gains(3, 1);
    make_gains(4, 1);
    make_gains(5, 0);
    make_gains(6, 2);
    make_gains(9, 1);
    make_gains(10, 2);
    make_gains(11, 1);
    make_gains(12, 0);
    for (int n = 0; n < TILES; n++)
      if (!cases[n].tile.valid)
        make_gains(n, 2);

    for (int n = 0; n < TILES; n++)
      if (cases[n].tile.valid)
        reference(n);

    repeat (5) @(posedge clk);
    @(negedge clk);
    start_cycle = cycle + 20 + $urandom % 40;
    rst = 1'b0;

    // Core reset in mid-traffic
    wait (rowf_case == RESET_TILE && period_cycle == RESET_CYCLE);
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    start_cycle = cycle + 20 + $urandom % 40;
    rst = 1'b0;

    wait (finished);
    repeat (2200) @(posedge clk);

    // Tiles cut by the reset are not counted
    for (int n = 0; n < TILES; n++) begin
      bit requests_cut;
      bit visits_cut;
      bit residual_cut;
      requests_cut = n == RESET_TILE;
      visits_cut   = n == RESET_TILE || n == RESET_TILE - 1;
      residual_cut = n >= RESET_TILE - 2 && n <= RESET_TILE;
      if (!requests_cut)
        check(requests[n] == (cases[n].tile.valid ? 256 : 0),
              $sformatf("tile %0d: %0d strip requests in its period", n, requests[n]));
      if (!visits_cut)
        check(visits_seen[n] == (cases[n].tile.valid ? 1024 : 0),
              $sformatf("tile %0d: %0d visits", n, visits_seen[n]));
      else
        check(visits_seen[n] < 1024, $sformatf("tile %0d: visits after the reset", n));
      if (!residual_cut)
        check(residuals_seen[n] == (cases[n].tile.valid ? 576 : 0),
              $sformatf("tile %0d: %0d residual pixels", n, residuals_seen[n]));
      else
        check(residuals_seen[n] < 576, $sformatf("tile %0d: residual after the reset", n));
    end

    check(unknown_cycles == 0, $sformatf("control outputs unknown in %0d cycles", unknown_cycles));

    $display("reference: %0d residual pixels and %0d masked bins at a limit", clamped_residual, clamped_masked);
    $display("sfd_tile_pipeline_tb W=%0d seed=%0d: %0d passed, %0d failed", W, SEED, passed, failed);
    if (failed != 0)
      $error("tile pipeline mismatches");
    $finish;
  end

endmodule
