// ==================================================================
// sfd_detector_tb.sv : detector against a union-find reference
// ==================================================================

module sfd_detector_tb #(
  parameter int W     = sfd_pkg::TRANSFORM_WIDTH,
  parameter int TILES = 400
);

  localparam int SIDE    = 24;
  localparam int LABELS  = 16;
  localparam int COLUMNS = 5;
  localparam int FULL    = 1 << (W - 1);

  // Cycles from res_last to the next tile's first pixel that the
  // readout of 16 clusters needs
  localparam int MIN_GAP = 21;

  typedef int window_t [SIDE][SIDE];
  typedef bit mask_t [SIDE][SIDE];

  typedef struct {
    logic [1:0]  kind;
    logic [2:0]  col;
    logic [12:0] row;
    logic [45:0] data;
  } record_t;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst;
  logic                test_en;
  logic                res_valid;
  logic [4:0]          res_x;
  logic [4:0]          res_y;
  logic signed [W-1:0] res_value;
  logic                res_last;
  sfd_pkg::tile_t      res_tile;
  logic                push_valid;
  logic [1:0]          push_kind;
  logic [2:0]          push_col;
  logic [12:0]         push_row;
  logic [45:0]         push_data;

  always #5 clk = ~clk;

  sfd_detector #(.W(W)) u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .res_valid  (res_valid),
    .res_x      (res_x),
    .res_y      (res_y),
    .res_value  (res_value),
    .res_last   (res_last),
    .res_tile   (res_tile),
    .push_valid (push_valid),
    .push_kind  (push_kind),
    .push_col   (push_col),
    .push_row   (push_row),
    .push_data  (push_data)
  );

  // ----------------------------------------------------------------
  // Reference of the detector
  // ----------------------------------------------------------------

  // A plain union-find over the window, in the words of the
  // specification: roots found by walking the parents, the lowest
  // root wins, and the losing roots point at it. It is a class so
  // that the simulator compiles its loops instead of unrolling them.
  class detector_reference;
    int      stepped [COLUMNS];
    record_t expected [$];

    int tiles_overflow;
    int tiles_merged;
    int tiles_diag;
    int tiles_written;
    int tiles_many_roots;
    int steps_up;
    int steps_down;
    int clamps_max;
    int clamps_min;

    function void reset();
      foreach (stepped[c])
        stepped[c] = 256;
    endfunction

    function int threshold_of(sfd_pkg::tile_t tile);
      int col = int'(tile.col);
      if (tile.settings.thr_written[col])
        return int'(tile.settings.threshold[col]);
      return stepped[col];
    endfunction

    function int find_root(ref int parent [LABELS], input int label);
      int root = label;
      while (parent[root] != root)
        root = parent[root];
      return root;
    endfunction

    function void expect_record(logic [1:0] kind, sfd_pkg::tile_t tile, logic [45:0] data);
      record_t record;
      record.kind = kind;
      record.col  = tile.col;
      record.row  = tile.row;
      record.data = data;
      expected.push_back(record);
    endfunction

    function void add_tile(sfd_pkg::tile_t tile, ref window_t res);
      int col       = int'(tile.col);
      int threshold = threshold_of(tile);
      int label [SIDE][SIDE];
      int parent [LABELS];
      int x_min [LABELS];
      int x_max [LABELS];
      int y_min [LABELS];
      int y_max [LABELS];
      int count [LABELS];
      int peak [LABELS];
      int next_label = 0;
      bit overflow   = 1'b0;
      int hits       = 0;
      int merges     = 0;
      int roots_left = 0;
      int next_threshold;
      int high       = int'(tile.settings.hit_high);
      int low        = int'(tile.settings.hit_low);
      int thr_min    = int'(tile.settings.thr_min);
      int thr_max    = int'(tile.settings.thr_max);
      int dy [4]     = '{0, -1, -1, -1};
      int dx [4]     = '{-1, -1, 0, 1};

      if (tile.settings.thr_written[col])
        tiles_written++;

      // residual records
      if (tile.settings.diag && tile.settings.diag_select[col]) begin
        tiles_diag++;
        foreach (res[y, x])
          if (x % 2 == 0)
            expect_record(sfd_pkg::KIND_RESIDUAL, tile,
                          {5'(y), 5'(x), 16'(res[y][x]), 16'(res[y][x+1]), 4'd0});
      end

      // labelling in raster order
      foreach (res[y, x]) begin
        int magnitude = res[y][x] < 0 ? -res[y][x] : res[y][x];
        int roots [$];

        label[y][x] = -1;
        if (magnitude <= threshold)
          continue;
        hits++;

        foreach (dy[n]) begin
          int ny = y + dy[n];
          int nx = x + dx[n];
          if (ny >= 0 && nx >= 0 && nx < SIDE && label[ny][nx] >= 0) begin
            int root = find_root(parent, label[ny][nx]);
            bit seen = 1'b0;
            foreach (roots[i])
              if (roots[i] == root)
                seen = 1'b1;
            if (!seen)
              roots.push_back(root);
          end
        end

        if (roots.size() == 0) begin
          if (next_label < LABELS) begin
            parent[next_label] = next_label;
            x_min[next_label]  = x;
            x_max[next_label]  = x;
            y_min[next_label]  = y;
            y_max[next_label]  = y;
            count[next_label]  = 1;
            peak[next_label]   = magnitude;
            label[y][x]        = next_label;
            next_label++;
          end else begin
            overflow = 1'b1;
          end
        end else begin
          int winner;
          roots.sort();
          winner = roots[0];
          for (int i = 1; i < roots.size(); i++) begin
            int other = roots[i];
            parent[other] = winner;
            x_min[winner] = x_min[other] < x_min[winner] ? x_min[other] : x_min[winner];
            x_max[winner] = x_max[other] > x_max[winner] ? x_max[other] : x_max[winner];
            y_min[winner] = y_min[other] < y_min[winner] ? y_min[other] : y_min[winner];
            y_max[winner] = y_max[other] > y_max[winner] ? y_max[other] : y_max[winner];
            count[winner] += count[other];
            peak[winner]  = peak[other] > peak[winner] ? peak[other] : peak[winner];
            merges++;
          end
          x_min[winner] = x < x_min[winner] ? x : x_min[winner];
          x_max[winner] = x > x_max[winner] ? x : x_max[winner];
          y_min[winner] = y < y_min[winner] ? y : y_min[winner];
          y_max[winner] = y > y_max[winner] ? y : y_max[winner];
          count[winner] += 1;
          peak[winner]  = magnitude > peak[winner] ? magnitude : peak[winner];
          label[y][x]   = winner;
        end
      end

      // defect records
      for (int l = 0; l < next_label; l++) begin
        if (parent[l] == l) begin
          roots_left++;
          expect_record(sfd_pkg::KIND_DEFECT, tile,
                        {5'(x_min[l]), 5'(x_max[l]), 5'(y_min[l]), 5'(y_max[l]),
                         10'(count[l]), 16'(peak[l])});
        end
      end

      // threshold step
      if (hits > high) begin
        next_threshold = 2 * threshold < thr_max ? 2 * threshold : thr_max;
        steps_up++;
        if (2 * threshold > thr_max)
          clamps_max++;
      end else if (hits < low) begin
        next_threshold = (threshold >> 1) > thr_min ? threshold >> 1 : thr_min;
        steps_down++;
        if ((threshold >> 1) < thr_min)
          clamps_min++;
      end else begin
        next_threshold = threshold;
      end
      stepped[col] = next_threshold;

      expect_record(sfd_pkg::KIND_STATUS, tile,
                    {10'(hits), 16'(next_threshold), 16'd0, overflow, 3'd0});

      if (overflow)
        tiles_overflow++;
      if (merges > 0)
        tiles_merged++;
      if (roots_left >= 12)
        tiles_many_roots++;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Residual windows
  // ----------------------------------------------------------------

  class window_maker;
    int    threshold;
    mask_t mask;

    // A value that is a hit at the threshold, or the largest
    // magnitude when none can be
    function int hit_value();
      int magnitude;
      if (threshold >= FULL)
        return -FULL;
      magnitude = threshold + 1;
      if ($urandom_range(0, 3) != 0)
        magnitude += int'($urandom_range(0, FULL - threshold - 1));
      if (magnitude == FULL)
        return -FULL;
      return $urandom_range(0, 1) == 1 ? magnitude : -magnitude;
    endfunction

    function int quiet_value();
      int limit = threshold < FULL ? threshold : FULL;
      int magnitude = $urandom_range(0, 3) == 0 ? limit : int'($urandom_range(0, limit));
      if (magnitude == FULL)
        return -FULL;
      return $urandom_range(0, 1) == 1 ? magnitude : -magnitude;
    endfunction

    function void mark(int y, int x);
      if (y >= 0 && y < SIDE && x >= 0 && x < SIDE)
        mask[y][x] = 1'b1;
    endfunction

    // Straight or 45-degree segment
    function void draw_line(int y0, int x0, int y1, int x1);
      int span_y = y1 > y0 ? y1 - y0 : y0 - y1;
      int span_x = x1 > x0 ? x1 - x0 : x0 - x1;
      int steps  = span_y > span_x ? span_y : span_x;
      int sy     = y1 > y0 ? 1 : (y1 < y0 ? -1 : 0);
      int sx     = x1 > x0 ? 1 : (x1 < x0 ? -1 : 0);
      for (int i = 0; i <= steps; i++)
        if (steps == 0)
          mark(y0, x0);
        else
          mark(y0 + sy * (i * span_y / steps), x0 + sx * (i * span_x / steps));
    endfunction

    function void random_blobs(int blobs, int length);
      for (int b = 0; b < blobs; b++) begin
        int y = $urandom_range(0, SIDE - 1);
        int x = $urandom_range(0, SIDE - 1);
        int steps = $urandom_range(0, length);
        mark(y, x);
        for (int s = 0; s < steps; s++) begin
          y += int'($urandom_range(0, 2)) - 1;
          x += int'($urandom_range(0, 2)) - 1;
          y = y < 0 ? 0 : (y >= SIDE ? SIDE - 1 : y);
          x = x < 0 ? 0 : (x >= SIDE ? SIDE - 1 : x);
          mark(y, x);
        end
      end
    endfunction

    // Two arms joined at the bottom, so the merge comes late. The
    // right arm may start higher, which gives it the lower label.
    function void u_shape();
      int left   = $urandom_range(0, SIDE - 4);
      int right  = left + 2 + int'($urandom_range(0, SIDE - 3 - left));
      int bottom = $urandom_range(3, SIDE - 1);
      int top_l  = $urandom_range(0, bottom - 2);
      int top_r  = $urandom_range(0, bottom - 2);
      draw_line(top_l, left, bottom, left);
      draw_line(top_r, right, bottom, right);
      draw_line(bottom, left, bottom, right);
    endfunction

    // Teeth that merge one after another along the bar below them,
    // or through single pixels that touch them at the corners
    function void comb();
      int pitch  = $urandom_range(2, 4);
      int first  = $urandom_range(0, pitch - 1);
      int bottom = $urandom_range(2, SIDE - 1);
      for (int x = first; x < SIDE; x += pitch)
        draw_line($urandom_range(0, bottom - 1), x, bottom - 1, x);
      if ($urandom_range(0, 1) == 1)
        draw_line(bottom, first, bottom, SIDE - 1);
      else
        for (int x = first; x < SIDE; x += 2)
          mark(bottom, x + 1);
    endfunction

    function void diagonals();
      int lines = $urandom_range(1, 8);
      for (int i = 0; i < lines; i++) begin
        int y = $urandom_range(0, SIDE - 1);
        int x = $urandom_range(0, SIDE - 1);
        int length = $urandom_range(1, 10);
        if ($urandom_range(0, 1) == 1)
          draw_line(y, x, y + length, x + length);
        else
          draw_line(y, x, y + length, x - length);
      end
      for (int i = 0; i < 4; i++) begin
        int y = $urandom_range(0, SIDE - 2);
        int x = $urandom_range(1, SIDE - 2);
        mark(y, x);
        mark(y + 1, $urandom_range(0, 1) == 1 ? x + 1 : x - 1);
      end
    endfunction

    function void dots();
      int pitch = $urandom_range(2, 3);
      int oy    = $urandom_range(0, pitch - 1);
      int ox    = $urandom_range(0, pitch - 1);
      for (int y = oy; y < SIDE; y += pitch)
        for (int x = ox; x < SIDE; x += pitch)
          if ($urandom_range(0, 7) != 0)
            mark(y, x);
    endfunction

    function void pattern(int kind);
      foreach (mask[y, x])
        case (kind)
          0:       mask[y][x] = ((x + y) % 2) == 0;
          1:       mask[y][x] = 1'b1;
          2:       mask[y][x] = (x % 2) == 0;
          3:       mask[y][x] = (y % 2) == 0 && x != 11;
          default: mask[y][x] = 1'b0;
        endcase
    endfunction

    function void make(ref window_t res, input int scenario, input int tile_threshold);
      int density = 0;
      threshold = tile_threshold;
      foreach (mask[y, x])
        mask[y][x] = 1'b0;
      case (scenario)
        0: density = $urandom_range(0, 4) == 0 ? 0 : int'($urandom_range(1, 60));
        1: random_blobs($urandom_range(1, 24), $urandom_range(0, 30));
        2: begin
          int shapes = $urandom_range(1, 4);
          for (int i = 0; i < shapes; i++)
            u_shape();
          random_blobs($urandom_range(0, 3), 4);
        end
        3: comb();
        4: diagonals();
        5: begin
          dots();
          random_blobs($urandom_range(0, 4), 12);
        end
        6: pattern($urandom_range(0, 4));
        default: density = $urandom_range(0, 8);
      endcase
      foreach (res[y, x])
        if (mask[y][x] || int'($urandom_range(0, 999)) < density * 10)
          res[y][x] = hit_value();
        else
          res[y][x] = quiet_value();
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Tile settings
  // ----------------------------------------------------------------

  function automatic logic [15:0] random_threshold();
    case ($urandom_range(0, 9))
      0:       return 16'd0;
      1:       return 16'(FULL - 1);
      2:       return 16'(FULL);
      3:       return 16'hffff;
      4, 5:    return 16'($urandom_range(0, 64));
      default: return 16'($urandom_range(16, 4000));
    endcase
  endfunction

  function automatic sfd_pkg::tile_t random_tile(input int number);
    sfd_pkg::tile_t tile;
    tile = sfd_pkg::tile_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    tile.valid                = 1'b1;
    tile.col                  = 3'(number % COLUMNS);
    tile.row                  = 13'(number / COLUMNS);
    tile.settings.hit_high    = 10'($urandom_range(0, 300));
    tile.settings.hit_low     = 10'($urandom_range(0, 5) == 0 ? $urandom_range(0, 600) : $urandom_range(0, 40));
    tile.settings.thr_min     = 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 2000) : $urandom_range(0, 64));
    tile.settings.thr_max     = 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 65535) : $urandom_range(2000, 40000));
    tile.settings.diag        = $urandom_range(0, 3) == 0;
    tile.settings.diag_select = 5'($urandom);
    for (int c = 0; c < COLUMNS; c++) begin
      tile.settings.thr_written[c] = $urandom_range(0, 5) == 0;
      tile.settings.threshold[c]   = random_threshold();
    end
    return tile;
  endfunction

  detector_reference reference = new;
  window_maker       maker     = new;

  // ----------------------------------------------------------------
  // Hand-worked tile
  // ----------------------------------------------------------------

  // Two U shapes, the second with its right arm started first so that
  // the upper-right root wins, a diagonal and an anti-diagonal pair,
  // and two pixels at opposite ends of adjacent lines that must stay
  // apart. Threshold 100 is written and does not step.
  function automatic void hand_worked(ref window_t res, ref sfd_pkg::tile_t tile,
                                      ref logic [45:0] records [$]);
    foreach (res[y, x])
      res[y][x] = (x + y) % 3 == 0 ? 100 : -37;
    for (int y = 0; y <= 5; y++)
      res[y][2] = 200;
    for (int y = 2; y <= 5; y++)
      res[y][6] = 200;
    for (int x = 3; x <= 5; x++)
      res[5][x] = 200;
    res[5][4] = -300;
    for (int y = 0; y <= 4; y++)
      res[y][14] = 150;
    for (int y = 2; y <= 4; y++)
      res[y][10] = 150;
    for (int x = 11; x <= 13; x++)
      res[4][x] = 150;
    res[2][10] = -1000;
    res[10][10] = 200;
    res[11][11] = 101;
    res[10][20] = 101;
    res[11][19] = -200;
    res[22][23] = 101;
    res[23][0] = -101;

    tile = random_tile(0);
    tile.settings.diag           = 1'b0;
    tile.settings.thr_written[0] = 1'b1;
    tile.settings.threshold[0]   = 16'd100;
    tile.settings.hit_high       = 10'd600;
    tile.settings.hit_low        = 10'd0;

    records = '{{5'd2,  5'd6,  5'd0,  5'd5,  10'd13, 16'd300},
                {5'd10, 5'd14, 5'd0,  5'd4,  10'd11, 16'd1000},
                {5'd10, 5'd11, 5'd10, 5'd11, 10'd2,  16'd200},
                {5'd19, 5'd20, 5'd10, 5'd11, 10'd2,  16'd200},
                {5'd23, 5'd23, 5'd22, 5'd22, 10'd1,  16'd101},
                {5'd0,  5'd0,  5'd23, 5'd23, 10'd1,  16'd101},
                {10'd30, 16'd100, 16'd0, 1'b0, 3'd0}};
  endfunction

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic void scramble_inputs();
    res_x     = 5'($urandom);
    res_y     = 5'($urandom);
    res_value = W'($urandom);
    res_last  = 1'($urandom);
  endfunction

  int tiles_driven;
  int resets_in_readout;

  // Pixels come at most every other cycle. fast gives exactly that,
  // otherwise one to three idle cycles follow each pixel. gap counts
  // cycles from res_last to the next tile's first pixel.
  task automatic drive_tile(input sfd_pkg::tile_t tile, input window_t res, input bit fast,
                            input int gap);
    tiles_driven++;
    reference.add_tile(tile, res);
    for (int y = 0; y < SIDE; y++) begin
      for (int x = 0; x < SIDE; x++) begin
        bit last = x == SIDE - 1 && y == SIDE - 1;
        int idle = last ? gap - 1 : (fast ? 1 : int'($urandom_range(1, 3)));
        @(negedge clk);
        res_valid = 1'b1;
        res_x     = 5'(x);
        res_y     = 5'(y);
        res_value = W'(res[y][x]);
        res_last  = last;
        res_tile  = tile;
        repeat (idle) begin
          @(negedge clk);
          res_valid = 1'b0;
          scramble_inputs();
          if (last)
            res_tile = sfd_pkg::tile_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        end
      end
    end
  endtask

  // Part of a tile without residual readout, then a reset
  task automatic abort_tile(input sfd_pkg::tile_t tile, input window_t res, input int pixels);
    tile.settings.diag = 1'b0;
    for (int i = 0; i < pixels; i++) begin
      @(negedge clk);
      res_valid = 1'b1;
      res_x     = 5'(i % SIDE);
      res_y     = 5'(i / SIDE);
      res_value = W'(res[i / SIDE][i % SIDE]);
      res_last  = 1'b0;
      res_tile  = tile;
      @(negedge clk);
      res_valid = 1'b0;
      scramble_inputs();
    end
    apply_reset();
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    res_valid = 1'b0;
    repeat ($urandom_range(1, 4))
      @(negedge clk);
    rst = 1'b0;
    reference.reset();
  endtask

  // ----------------------------------------------------------------
  // Record checker
  // ----------------------------------------------------------------

  int passed;
  int failed;

  function automatic string describe(input logic [1:0] kind, input logic [2:0] col,
                                     input logic [12:0] row, input logic [45:0] data);
    return $sformatf("kind %0d col %0d row %0d data %012h", kind, col, row, data);
  endfunction

  // The reset as the design saw it at the last rising edge
  logic rst_sampled;

  always @(posedge clk)
    rst_sampled <= rst;

  always @(negedge clk) begin
    if (!rst_sampled && push_valid) begin
      if (reference.expected.size() == 0) begin
        failed++;
        if (failed <= 20)
          $display("ERROR unexpected record: %s", describe(push_kind, push_col, push_row, push_data));
      end else begin
        automatic record_t want = reference.expected.pop_front();
        if (push_kind == want.kind && push_col == want.col && push_row == want.row && push_data == want.data) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20)
            $display("ERROR record %0d: got %s, expected %s", passed + failed,
                     describe(push_kind, push_col, push_row, push_data),
                     describe(want.kind, want.col, want.row, want.data));
        end
      end
    end
  end

  // Nothing may be pushed while the reset is held, and nothing pushed
  // may be unknown in a four-state run.
  always @(negedge clk) begin
    if (rst_sampled && push_valid === 1'b1) begin
      failed++;
      $display("ERROR record pushed during reset");
    end
    if (!rst_sampled && $isunknown(push_valid)) begin
      failed++;
      $display("ERROR push_valid unknown");
    end
    if (!rst_sampled && push_valid === 1'b1 && $isunknown({push_kind, push_col, push_row, push_data})) begin
      failed++;
      $display("ERROR pushed record unknown");
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %s", name);
    end
  endfunction

  initial begin
    window_t        res;
    sfd_pkg::tile_t tile;
    int             number;
    logic [45:0]    records [$];

    number    = 0;
    rst       = 1'b1;
    test_en   = 1'b0;
    res_valid = 1'b0;
    res_tile  = '0;
    scramble_inputs();
    reference.reset();
    repeat (4)
      @(negedge clk);
    rst = 1'b0;

    // the reference against the hand-worked tile, then both against
    // the design
    hand_worked(res, tile, records);
    reference.add_tile(tile, res);
    check(reference.expected.size() == records.size(), "reference gives the wrong number of records");
    foreach (records[i])
      check(reference.expected[i].data == records[i],
            $sformatf("reference record %0d is %012h, worked by hand %012h", i, reference.expected[i].data, records[i]));
    reference.expected.delete();
    reference.reset();
    drive_tile(tile, res, 1'b1, MIN_GAP);
    number++;

    // every scenario once at the tightest pacing, then random tiles
    for (int scenario = 0; scenario < 8; scenario++) begin
      tile = random_tile(number++);
      maker.make(res, scenario, reference.threshold_of(tile));
      drive_tile(tile, res, 1'b1, MIN_GAP);
    end

    for (int i = 0; i < TILES; i++) begin
      tile = random_tile(number++);
      maker.make(res, $urandom_range(0, 7), reference.threshold_of(tile));

      if (i == TILES / 3) begin
        abort_tile(tile, res, $urandom_range(30, 500));
        number = 0;
        continue;
      end
      if (i == 2 * TILES / 3) begin
        apply_reset();
        number = 0;
      end

      // A reset at any point of the readout. The records already
      // pushed are checked, the rest are never sent.
      if (i % 50 == 25) begin
        drive_tile(tile, res, 1'b1, $urandom_range(1, MIN_GAP + 1));
        apply_reset();
        reference.expected.delete();
        number = 0;
        resets_in_readout++;
        continue;
      end

      drive_tile(tile, res, $urandom_range(0, 1) == 1,
                 $urandom_range(0, 2) == 0 ? MIN_GAP : int'($urandom_range(MIN_GAP, 200)));
    end

    repeat (100)
      @(negedge clk);

    check(reference.expected.size() == 0, $sformatf("%0d records never pushed", reference.expected.size()));
    check(reference.tiles_overflow > 0, "no tile overflowed the cluster table");
    check(reference.tiles_merged > 0, "no tile merged clusters");
    check(reference.tiles_many_roots > 0, "no tile with twelve or more clusters");
    check(reference.tiles_diag > 0, "no tile with residual readout");
    check(reference.tiles_written > 0, "no tile with a written threshold");
    check(reference.steps_up > 0 && reference.steps_down > 0, "thresholds not stepped both ways");
    check(resets_in_readout > 0, "no reset during a readout");
    check(reference.clamps_max > 0 && reference.clamps_min > 0, "threshold limits not reached");

    $display("tiles %0d, overflow %0d, merged %0d, diag %0d, written %0d, up %0d, down %0d, at max %0d, at min %0d",
             tiles_driven, reference.tiles_overflow, reference.tiles_merged, reference.tiles_diag, reference.tiles_written, reference.steps_up, reference.steps_down,
             reference.clamps_max, reference.clamps_min);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(10 * 3000 * (TILES + 20));
    $display("ERROR watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
