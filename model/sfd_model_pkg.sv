// ==================================================================
// sfd_model_pkg.sv : bit-exact reference model of the channel
// ==================================================================

package sfd_model_pkg;

  // ================================================================
  // Sizes and register map
  // ================================================================

  localparam int WIDTH      = 16;
  localparam int SAMPLE_MAX = (1 << (WIDTH - 1)) - 1;
  localparam int SAMPLE_MIN = -(1 << (WIDTH - 1));
  localparam int TILE       = 32;
  localparam int WINDOW     = 24;
  localparam int LINE_PIXELS = 128;
  localparam int LINE_BEATS = 32;
  localparam int TILE_COLUMNS = 5;
  localparam int QUEUE_DEPTH = 32;

  localparam int KIND_DEFECT   = 0;
  localparam int KIND_STATUS   = 1;
  localparam int KIND_RESIDUAL = 2;

  localparam int REG_CONTROL     = 8'h00;
  localparam int REG_LEARN_SHIFT = 8'h01;
  localparam int REG_PEAK_RATIO  = 8'h02;
  localparam int REG_PEAK_MIN    = 8'h03;
  localparam int REG_NOTCH_GAIN  = 8'h04;
  localparam int REG_DC_GAIN     = 8'h05;
  localparam int REG_NYQ_GAIN    = 8'h06;
  localparam int REG_HIT_LOW     = 8'h07;
  localparam int REG_HIT_HIGH    = 8'h08;
  localparam int REG_THR_MIN     = 8'h09;
  localparam int REG_THR_MAX     = 8'h0A;
  localparam int REG_DIAG_SELECT = 8'h0B;
  localparam int REG_THRESHOLD   = 8'h10;

  localparam int UNITY_GAIN = 32768;

  // ================================================================
  // Small helpers
  // ================================================================

  function automatic longint sat(longint value);
    if (value > SAMPLE_MAX) return SAMPLE_MAX;
    if (value < SAMPLE_MIN) return SAMPLE_MIN;
    return value;
  endfunction

  function automatic int bitrev5(int value);
    int result;
    result = 0;
    for (int k = 0; k < 5; k++)
      if (value[k]) result |= 1 << (4 - k);
    return result;
  endfunction

  function automatic longint absolute(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // round(16384 cos(2 pi e / 32)) from the quarter-wave table
  function automatic longint cos_q14(int e);
    int quarter [9] = '{16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0};
    int m;
    m = ((e % 32) + 32) % 32;
    if (m <= 8)  return quarter[m];
    if (m <= 16) return -quarter[16 - m];
    if (m <= 24) return -quarter[m - 16];
    return quarter[32 - m];
  endfunction

  function automatic longint sin_q14(int e);
    return cos_q14(e - 8);
  endfunction

  // ================================================================
  // 32-point transform
  // ================================================================

  class sfd_transform;
    longint re [TILE];
    longint im [TILE];
    bit     inverse;

    function void butterfly(int t, int u);
      longint sum_re, sum_im, diff_re, diff_im;
      if (inverse) begin
        sum_re  = sat(re[t] + re[u]);
        sum_im  = sat(im[t] + im[u]);
        diff_re = sat(re[t] - re[u]);
        diff_im = sat(im[t] - im[u]);
      end else begin
        sum_re  = (re[t] + re[u] + 1) >>> 1;
        sum_im  = (im[t] + im[u] + 1) >>> 1;
        diff_re = (re[t] - re[u] + 1) >>> 1;
        diff_im = (im[t] - im[u] + 1) >>> 1;
      end
      re[t] = sum_re;
      im[t] = sum_im;
      re[u] = diff_re;
      im[u] = diff_im;
    endfunction

    function void rotate(int t);
      longint old_re;
      old_re = re[t];
      if (inverse) begin
        re[t] = sat(-im[t]);
        im[t] = old_re;
      end else begin
        re[t] = im[t];
        im[t] = sat(-old_re);
      end
    endfunction

    function void twiddle(int t, int e);
      longint c, s, new_re, new_im;
      c = cos_q14(e);
      s = -sin_q14(e);
      if (inverse) s = -s;
      new_re = sat((re[t] * c - im[t] * s + 8192) >>> 14);
      new_im = sat((re[t] * s + im[t] * c + 8192) >>> 14);
      re[t] = new_re;
      im[t] = new_im;
    endfunction

    // Leaves bin bitrev5(t) at position t
    function void run(bit inverse_frame);
      int t;
      inverse = inverse_frame;

      // span 16
      for (t = 0; t < 16; t++)
        butterfly(t, t + 16);

      // span 8
      for (t = 0; t < TILE; t++)
        if (!t[3]) begin
          if (t[4]) rotate(t + 8);
          butterfly(t, t + 8);
        end

      // first twiddle
      for (t = 0; t < TILE; t++)
        twiddle(t, (t % 8) * (t[4] + 2 * t[3]));

      // span 4
      for (t = 0; t < TILE; t++)
        if (!t[2]) butterfly(t, t + 4);

      // span 2
      for (t = 0; t < TILE; t++)
        if (!t[1]) begin
          if (t[2]) rotate(t + 2);
          butterfly(t, t + 2);
        end

      // second twiddle
      for (t = 0; t < TILE; t++)
        twiddle(t, 4 * t[0] * (t[2] + 2 * t[1]));

      // span 1
      for (t = 0; t < TILE; t += 2)
        butterfly(t, t + 1);
    endfunction
  endclass

  // ================================================================
  // Settings of one tile row
  // ================================================================

  class sfd_settings;
    bit [31:0] register [32];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (register[a]) register[a] = 0;
      register[REG_CONTROL]     = 1;
      register[REG_LEARN_SHIFT] = 4;
      register[REG_PEAK_RATIO]  = 16;
      register[REG_PEAK_MIN]    = 4;
      register[REG_NOTCH_GAIN]  = 0;
      register[REG_DC_GAIN]     = 0;
      register[REG_NYQ_GAIN]    = UNITY_GAIN;
      register[REG_HIT_LOW]     = 0;
      register[REG_HIT_HIGH]    = 64;
      register[REG_THR_MIN]     = 16;
      register[REG_THR_MAX]     = 16384;
      register[REG_DIAG_SELECT] = 0;
      for (int c = 0; c < TILE_COLUMNS; c++)
        register[REG_THRESHOLD + c] = 256;
    endfunction

    static function int width_of(int address);
      case (address)
        REG_CONTROL:     return 2;
        REG_LEARN_SHIFT: return 4;
        REG_PEAK_RATIO:  return 8;
        REG_HIT_LOW:     return 10;
        REG_HIT_HIGH:    return 10;
        REG_DIAG_SELECT: return 5;
        REG_PEAK_MIN, REG_NOTCH_GAIN, REG_DC_GAIN, REG_NYQ_GAIN,
        REG_THR_MIN, REG_THR_MAX: return 16;
        default:
          if (address >= REG_THRESHOLD && address < REG_THRESHOLD + TILE_COLUMNS) return 16;
      endcase
      return 0;
    endfunction

    // Returns 0 for an address that is not listed
    function bit write(int address, bit [31:0] value);
      int bits;
      bits = width_of(address);
      if (bits == 0) return 0;
      register[address] = value & ((64'd1 << bits) - 1);
      return 1;
    endfunction

    function bit learn();                return register[REG_CONTROL][0];              endfunction
    function bit diag();                 return register[REG_CONTROL][1];              endfunction
    function int learn_shift();          return register[REG_LEARN_SHIFT];             endfunction
    function longint peak_ratio();       return register[REG_PEAK_RATIO];              endfunction
    function longint peak_min();         return register[REG_PEAK_MIN];                endfunction
    function int notch_gain();           return register[REG_NOTCH_GAIN];              endfunction
    function int dc_gain();              return register[REG_DC_GAIN];                 endfunction
    function int nyq_gain();             return register[REG_NYQ_GAIN];                endfunction
    function int hit_low();              return register[REG_HIT_LOW];                 endfunction
    function int hit_high();             return register[REG_HIT_HIGH];                endfunction
    function int thr_min();              return register[REG_THR_MIN];                 endfunction
    function int thr_max();              return register[REG_THR_MAX];                 endfunction
    function bit diag_selected(int col); return register[REG_DIAG_SELECT][col];        endfunction
    function int threshold(int col);     return register[REG_THRESHOLD + col];         endfunction
  endclass

  // ================================================================
  // Tracker averages and mask gains
  // ================================================================

  localparam int FIELD_TRACKED = 0;
  localparam int FIELD_DC      = 1;
  localparam int FIELD_NYQ     = 2;

  class sfd_tracker;
    bit [31:0] average [256][2];
    bit [15:0] gain [256][2];

    // Last tile's notch decisions, for scenario checks
    int notched_fields;

    function new();
      initialize();
    endfunction

    function void initialize();
      foreach (average[a, h]) begin
        average[a][h] = 0;
        gain[a][h] = UNITY_GAIN;
      end
      notched_fields = 0;
    endfunction

    // Word address and half (0 lo, 1 hi) of a bin
    static function int locate(int kr_in, int kc_in, output int address, output int half);
      int kr, kc, p, base;
      kr = kr_in;
      kc = kc_in;
      address = 0;
      half = 0;
      if (kr == 0 && kc == 0) return FIELD_DC;
      if (kr == 16 && kc == 16) return FIELD_NYQ;
      if (kc >= 17) begin
        kr = (32 - kr) % 32;
        kc = 32 - kc;
      end
      p = kr % 16;
      if (kc >= 1 && kc <= 15) begin
        address = 16 * kc + p;
        half = (kr >= 16);
        return FIELD_TRACKED;
      end
      base = (kc == 0) ? 0 : 8;
      if (kr >= 1 && kr <= 7) begin
        address = base + kr;
        half = 0;
      end else if (kr >= 17 && kr <= 23) begin
        address = base + kr - 16;
        half = 1;
      end else if (kr >= 9 && kr <= 15) begin
        address = base + 16 - kr;
        half = 1;
      end else if (kr >= 25 && kr <= 31) begin
        address = base + 32 - kr;
        half = 0;
      end else if (kr == 8 || kr == 24) begin
        address = base;
        half = 1;
      end else begin
        // (16,0) in column 0 and (0,16) in column 16
        address = base;
        half = 0;
      end
      return FIELD_TRACKED;
    endfunction

    static function longint magnitude(longint re, longint im);
      longint a, b;
      a = absolute(re);
      b = absolute(im);
      return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    function void update(int address, int half, longint mag, int shift);
      longint current, delta;
      current = average[address][half];
      delta = 4096 * mag - current;
      average[address][half] = current + (delta >>> shift);
    endfunction

    function void rewrite(int address, longint floor_value, sfd_settings settings);
      for (int h = 0; h < 2; h++) begin
        longint a;
        a = average[address][h];
        if (4 * a > floor_value * settings.peak_ratio() && (a >> 12) > settings.peak_min()) begin
          gain[address][h] = settings.notch_gain();
          notched_fields++;
        end else begin
          gain[address][h] = UNITY_GAIN;
        end
      end
    endfunction

    function bit is_notched(int kr, int kc);
      int address, half, field;
      field = locate(kr, kc, address, half);
      if (field != FIELD_TRACKED) return 0;
      return gain[address][half] != UNITY_GAIN;
    endfunction
  endclass

  // ================================================================
  // Records
  // ================================================================

  function automatic bit [63:0] header(int kind, int col, int row);
    bit [63:0] word;
    word = 0;
    word[63:62] = kind[1:0];
    word[61:59] = col[2:0];
    word[58:46] = row[12:0];
    return word;
  endfunction

  function automatic bit [63:0] status_word(int col, int row, int hits, int threshold, int drops, bit overflow);
    bit [63:0] word;
    word = header(KIND_STATUS, col, row);
    word[45:36] = hits[9:0];
    word[35:20] = threshold[15:0];
    word[19:4]  = drops[15:0];
    word[3]     = overflow;
    return word;
  endfunction

  function automatic bit [63:0] residual_word(int col, int row, int y, int x, longint res0, longint res1);
    bit [63:0] word;
    word = header(KIND_RESIDUAL, col, row);
    word[45:41] = y[4:0];
    word[40:36] = x[4:0];
    word[35:20] = res0[15:0];
    word[19:4]  = res1[15:0];
    return word;
  endfunction

  function automatic string describe(bit [63:0] word);
    case (word[63:62])
      KIND_DEFECT: return $sformatf("defect col %0d row %0d x %0d..%0d y %0d..%0d count %0d peak %0d",
                                    word[61:59], word[58:46], word[45:41], word[40:36],
                                    word[35:31], word[30:26], word[25:16], word[15:0]);
      KIND_STATUS: return $sformatf("status col %0d row %0d hits %0d threshold %0d drops %0d overflow %0d",
                                    word[61:59], word[58:46], word[45:36], word[35:20],
                                    word[19:4], word[3]);
      KIND_RESIDUAL: return $sformatf("residual col %0d row %0d y %0d x %0d res %0d %0d",
                                      word[61:59], word[58:46], word[45:41], word[40:36],
                                      $signed(word[35:20]), $signed(word[19:4]));
      default: return $sformatf("kind 3 word %016h", word);
    endcase
  endfunction

  // ================================================================
  // Detector: thresholds and clustering
  // ================================================================

  localparam int LABELS = 16;

  class sfd_detector;
    bit [15:0] stepped [TILE_COLUMNS];

    // Results of the last tile
    int hits;
    bit overflow;
    int threshold_used;
    int threshold_after;
    bit [63:0] defects [$];

    // Cluster table
    int parent [LABELS];
    int x_min [LABELS];
    int x_max [LABELS];
    int y_min [LABELS];
    int y_max [LABELS];
    int count [LABELS];
    int peak [LABELS];
    int used;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (stepped[c]) stepped[c] = 256;
    endfunction

    function int root(int label);
      while (parent[label] != label) label = parent[label];
      return label;
    endfunction

    // res holds the window in raster order, 24 x 24
    function void run(longint res [WINDOW][WINDOW], int col, int row, sfd_settings settings,
                      bit written, int written_value);
      int label [WINDOW][WINDOW];
      int threshold, next;

      threshold = written ? written_value : stepped[col];
      threshold_used = threshold;
      hits = 0;
      overflow = 0;
      used = 0;
      defects.delete();

      for (int y = 0; y < WINDOW; y++)
        for (int x = 0; x < WINDOW; x++) begin
          longint magnitude_value;
          int roots [$];
          int target;
          label[y][x] = -1;
          magnitude_value = absolute(res[y][x]);
          if (magnitude_value <= threshold) continue;
          hits++;

          // labelled neighbours through their roots
          if (x > 0 && label[y][x-1] >= 0) roots.push_back(root(label[y][x-1]));
          if (y > 0 && x > 0 && label[y-1][x-1] >= 0) roots.push_back(root(label[y-1][x-1]));
          if (y > 0 && label[y-1][x] >= 0) roots.push_back(root(label[y-1][x]));
          if (y > 0 && x < WINDOW - 1 && label[y-1][x+1] >= 0) roots.push_back(root(label[y-1][x+1]));

          if (roots.size() == 0) begin
            if (used == LABELS) begin
              overflow = 1;
              continue;
            end
            target = used;
            used++;
            parent[target] = target;
            x_min[target] = x;
            x_max[target] = x;
            y_min[target] = y;
            y_max[target] = y;
            count[target] = 0;
            peak[target] = 0;
          end else begin
            target = roots[0];
            foreach (roots[i]) if (roots[i] < target) target = roots[i];
            foreach (roots[i]) begin
              int other;
              other = roots[i];
              if (other == target || parent[other] != other) continue;
              parent[other] = target;
              if (x_min[other] < x_min[target]) x_min[target] = x_min[other];
              if (x_max[other] > x_max[target]) x_max[target] = x_max[other];
              if (y_min[other] < y_min[target]) y_min[target] = y_min[other];
              if (y_max[other] > y_max[target]) y_max[target] = y_max[other];
              count[target] += count[other];
              if (peak[other] > peak[target]) peak[target] = peak[other];
            end
          end

          label[y][x] = target;
          if (x < x_min[target]) x_min[target] = x;
          if (x > x_max[target]) x_max[target] = x;
          if (y < y_min[target]) y_min[target] = y;
          if (y > y_max[target]) y_max[target] = y;
          count[target]++;
          if (magnitude_value > peak[target]) peak[target] = int'(magnitude_value);
        end

      for (int l = 0; l < used; l++)
        if (parent[l] == l) begin
          bit [63:0] word;
          word = header(KIND_DEFECT, col, row);
          word[45:41] = x_min[l];
          word[40:36] = x_max[l];
          word[35:31] = y_min[l];
          word[30:26] = y_max[l];
          word[25:16] = count[l];
          word[15:0]  = peak[l];
          defects.push_back(word);
        end

      // stepping
      next = threshold;
      if (hits > settings.hit_high()) begin
        next = 2 * threshold;
        if (next > settings.thr_max()) next = settings.thr_max();
      end else if (hits < settings.hit_low()) begin
        next = threshold >> 1;
        if (next < settings.thr_min()) next = settings.thr_min();
      end
      stepped[col] = next;
      threshold_after = next;
    endfunction
  endclass

  // ================================================================
  // Tile processing
  // ================================================================

  class sfd_tile_result;
    int swath;
    int row;
    int col;
    int tile_index;
    bit learn;
    bit diag;
    int hits;
    int threshold_used;
    int threshold_after;
    bit written;
    bit overflow;
    int defect_count;
    int notched_fields;
    int residual [WINDOW][WINDOW];
    bit [63:0] words [$];
  endclass

  class sfd_tile_engine;
    sfd_transform transform;
    longint res [WINDOW][WINDOW];

    // spectrum kept for inspection by unit tests
    longint spectrum_re [TILE][TILE];
    longint spectrum_im [TILE][TILE];

    function new();
      transform = new();
    endfunction

    // pixels[y][x] of the tile, 16-bit unsigned
    function void process(bit [15:0] pixels [TILE][TILE], sfd_settings settings,
                          sfd_tracker tracker, bit learn);
      longint row_re [TILE][TILE];
      longint row_im [TILE][TILE];
      longint y_re [TILE][TILE];
      longint y_im [TILE][TILE];
      longint col_re [TILE][TILE];
      longint col_im [TILE][TILE];
      bit [15:0] next_gain [256][2];
      int shift;

      shift = settings.learn_shift();
      next_gain = tracker.gain;
      tracker.notched_fields = 0;

      // forward rows, R(i, kc)
      for (int i = 0; i < TILE; i++) begin
        for (int t = 0; t < TILE; t++) begin
          transform.re[t] = pixels[i][t] >> (18 - WIDTH);
          transform.im[t] = 0;
        end
        transform.run(0);
        for (int t = 0; t < TILE; t++) begin
          row_re[i][bitrev5(t)] = transform.re[t];
          row_im[i][bitrev5(t)] = transform.im[t];
        end
      end

      // forward columns in visit order, mask, track
      for (int kc = 0; kc < TILE; kc++) begin
        longint floor_sum;
        floor_sum = 0;
        for (int i = 0; i < TILE; i++) begin
          transform.re[i] = row_re[i][kc];
          transform.im[i] = row_im[i][kc];
        end
        transform.run(0);
        for (int t = 0; t < TILE; t++) begin
          int kr, address, half, field;
          longint s_re, s_im, g;
          kr = bitrev5(t);
          s_re = transform.re[t];
          s_im = transform.im[t];
          spectrum_re[kr][kc] = s_re;
          spectrum_im[kr][kc] = s_im;
          field = sfd_tracker::locate(kr, kc, address, half);
          case (field)
            FIELD_DC:  g = settings.dc_gain();
            FIELD_NYQ: g = settings.nyq_gain();
            default:   g = tracker.gain[address][half];
          endcase
          y_re[kr][kc] = sat((s_re * g + 16384) >>> 15);
          y_im[kr][kc] = sat((s_im * g + 16384) >>> 15);
          if (learn && field == FIELD_TRACKED) begin
            tracker.update(address, half, sfd_tracker::magnitude(s_re, s_im), shift);
            floor_sum += tracker.average[address][half];
          end
        end

        // mask rewrite of the words last visited in this frame
        if (learn) begin
          int first, last;
          first = -1;
          if (kc == 0) begin
            first = 0;
            last = 7;
          end else if (kc == 16) begin
            first = 8;
            last = 15;
          end else if (kc >= 17) begin
            first = 16 * (32 - kc);
            last = first + 15;
          end
          if (first >= 0) begin
            bit [15:0] saved [256][2];
            saved = tracker.gain;
            for (int a = first; a <= last; a++)
              tracker.rewrite(a, floor_sum >> 5, settings);
            for (int a = first; a <= last; a++)
              next_gain[a] = tracker.gain[a];
            tracker.gain = saved;
          end
        end
      end
      tracker.gain = next_gain;

      // inverse columns, natural kr in, row bitrev5(t) out
      for (int kc = 0; kc < TILE; kc++) begin
        for (int t = 0; t < TILE; t++) begin
          transform.re[t] = y_re[t][kc];
          transform.im[t] = y_im[t][kc];
        end
        transform.run(1);
        for (int t = 0; t < TILE; t++) begin
          col_re[bitrev5(t)][kc] = transform.re[t];
          col_im[bitrev5(t)][kc] = transform.im[t];
        end
      end

      // inverse rows, keep the real part of the window
      for (int i = 4; i < 4 + WINDOW; i++) begin
        for (int t = 0; t < TILE; t++) begin
          transform.re[t] = col_re[i][t];
          transform.im[t] = col_im[i][t];
        end
        transform.run(1);
        for (int t = 0; t < TILE; t++) begin
          int x;
          x = bitrev5(t);
          if (x >= 4 && x < 4 + WINDOW) res[i - 4][x - 4] = transform.re[t];
        end
      end
    endfunction
  endclass

  // ================================================================
  // Stream segments between resets
  // ================================================================

  class sfd_write;
    int tag;
    int address;
    bit [31:0] value;
  endclass

  class sfd_swath;
    bit core_start;
    bit discard_line;
    int discarded;
    int row_limit;
    bit [15:0] pixel [$];
    sfd_write writes [$];
    int next_write;

    function new(bit core);
      core_start = core;
      discard_line = 0;
      discarded = 0;
      row_limit = -1;
      next_write = 0;
    endfunction

    function int lines_complete();
      return pixel.size() / LINE_PIXELS;
    endfunction

    function int lines_begun();
      return (pixel.size() + LINE_PIXELS - 1) / LINE_PIXELS;
    endfunction

    function int rows_complete();
      int lines;
      lines = lines_complete();
      if (lines < TILE) return 0;
      return (lines - TILE) / WINDOW + 1;
    endfunction
  endclass

  // ================================================================
  // Channel
  // ================================================================

  class sfd_channel_model;
    sfd_settings active;
    sfd_tracker tracker;
    sfd_detector detector;
    sfd_tile_engine engine;

    sfd_swath swaths [$];
    int current_swath;
    int next_tile;
    int tiles_done;

    bit in_reset;
    bit reset_core;
    bit mid_line;
    int errors;

    // Written thresholds of the row being processed
    bit written_flag [TILE_COLUMNS];
    int written_value [TILE_COLUMNS];

    // Expected words and results, in order
    sfd_tile_result results [$];

    function new();
      sfd_swath first;
      active = new();
      tracker = new();
      detector = new();
      engine = new();
      first = new(1);
      swaths.push_back(first);
      current_swath = 0;
      next_tile = 0;
      tiles_done = 0;
      in_reset = 0;
      mid_line = 0;
      errors = 0;
      enter_swath();
    endfunction

    function void report_error(string text);
      errors++;
      $display("MODEL ERROR: %s", text);
    endfunction

    function void enter_swath();
      if (swaths[current_swath].core_start) begin
        active.reset();
        tracker.initialize();
        detector.reset();
      end
      foreach (written_flag[c]) written_flag[c] = 0;
    endfunction

    // ---------------- stream input ----------------

    function void reset_assert(bit core);
      sfd_swath swath;
      in_reset = 1;
      reset_core = core;
      swath = swaths[$];
      if (swath.row_limit < 0) swath.row_limit = swath.rows_complete();
    endfunction

    function void reset_release();
      sfd_swath swath;
      in_reset = 0;
      if (!reset_core) mid_line = 0;
      swath = new(reset_core);
      swath.discard_line = reset_core && mid_line;
      swaths.push_back(swath);
    endfunction

    // Every accepted beat, in order, also those taken during a reset
    function void beat(bit cfg, bit last, bit [63:0] data);
      sfd_swath swath;
      if (!cfg) mid_line = !last;
      if (in_reset) return;
      swath = swaths[$];
      if (cfg) begin
        sfd_write w;
        w = new();
        w.tag = (swath.lines_begun() + WINDOW - 1) / WINDOW;
        w.address = data[7:0];
        w.value = data[63:32];
        swath.writes.push_back(w);
        return;
      end
      if (swath.discard_line) begin
        swath.discarded++;
        if (last) swath.discard_line = 0;
        return;
      end
      if (last != ((swath.pixel.size() % LINE_PIXELS) == LINE_PIXELS - 4))
        report_error($sformatf("pixel_last %0d at beat %0d of a line", last,
                               (swath.pixel.size() % LINE_PIXELS) / 4));
      for (int k = 0; k < 4; k++)
        swath.pixel.push_back(data[16*k +: 16]);
    endfunction

    // ---------------- tile sequencing ----------------

    // Moves past closed swaths; returns 1 when the next tile has its lines
    function bit tile_ready();
      forever begin
        sfd_swath swath;
        int row;
        swath = swaths[current_swath];
        row = next_tile / TILE_COLUMNS;
        if (swath.row_limit >= 0 && row >= swath.row_limit) begin
          if (current_swath + 1 >= swaths.size()) return 0;
          current_swath++;
          next_tile = 0;
          enter_swath();
          continue;
        end
        return swath.lines_complete() >= WINDOW * row + TILE;
      end
    endfunction

    // Drops every tile of earlier swaths, after a core reset
    function void skip_to_last_swath();
      if (current_swath != swaths.size() - 1) begin
        current_swath = swaths.size() - 1;
        next_tile = 0;
        enter_swath();
      end
    endfunction

    function void begin_row(int row);
      sfd_swath swath;
      swath = swaths[current_swath];
      foreach (written_flag[c]) written_flag[c] = 0;
      while (swath.next_write < swath.writes.size() && swath.writes[swath.next_write].tag <= row) begin
        sfd_write w;
        w = swath.writes[swath.next_write];
        swath.next_write++;
        if (active.write(w.address, w.value) && w.address >= REG_THRESHOLD) begin
          written_flag[w.address - REG_THRESHOLD] = 1;
          written_value[w.address - REG_THRESHOLD] = active.register[w.address];
        end
      end
    endfunction

    function sfd_tile_result compute_tile();
      sfd_swath swath;
      sfd_tile_result result;
      sfd_settings settings;
      bit [15:0] pixels [TILE][TILE];
      int row, col;

      swath = swaths[current_swath];
      row = next_tile / TILE_COLUMNS;
      col = next_tile % TILE_COLUMNS;
      if (col == 0) begin_row(row);
      settings = active;

      for (int y = 0; y < TILE; y++)
        for (int x = 0; x < TILE; x++)
          pixels[y][x] = swath.pixel[LINE_PIXELS * (WINDOW * row + y) + WINDOW * col + x];

      engine.process(pixels, settings, tracker, settings.learn());
      detector.run(engine.res, col, row % 8192, settings, written_flag[col], written_value[col]);

      result = new();
      result.swath = current_swath;
      result.row = row;
      result.col = col;
      result.tile_index = tiles_done;
      result.learn = settings.learn();
      result.diag = settings.diag() && settings.diag_selected(col);
      result.hits = detector.hits;
      result.threshold_used = detector.threshold_used;
      result.threshold_after = detector.threshold_after;
      result.written = written_flag[col];
      result.overflow = detector.overflow;
      result.defect_count = detector.defects.size();
      result.notched_fields = tracker.notched_fields;
      foreach (engine.res[y, x]) result.residual[y][x] = int'(engine.res[y][x]);

      if (result.diag)
        for (int y = 0; y < WINDOW; y++)
          for (int x = 0; x < WINDOW; x += 2)
            result.words.push_back(residual_word(col, row % 8192, y, x, engine.res[y][x], engine.res[y][x+1]));
      foreach (detector.defects[i]) result.words.push_back(detector.defects[i]);
      result.words.push_back(status_word(col, row % 8192, detector.hits, detector.threshold_after, 0,
                                         detector.overflow));

      results.push_back(result);
      next_tile++;
      tiles_done++;
      return result;
    endfunction
  endclass

endpackage
