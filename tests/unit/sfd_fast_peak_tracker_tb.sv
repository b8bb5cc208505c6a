// ==================================================================
// sfd_fast_peak_tracker_tb.sv : 1.20 GHz peak tracker against a model
// ==================================================================

module sfd_fast_peak_tracker_tb;

  localparam int W            = 16;
  localparam int PERIOD       = 2048;
  localparam int FRAME        = 32;
  localparam int SLOT_PAIR    = 64;
  localparam int LATENCY      = 5;
  localparam int UNITY        = 32768;
  localparam int UPDATE_POINT = 40;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic           clk;
  logic           rst;
  logic           test_en;
  logic           visit_valid;
  logic           visit_first;
  logic [4:0]     visit_kr;
  logic [4:0]     visit_kc;
  logic [W-1:0]   visit_re;
  logic [W-1:0]   visit_im;
  sfd_pkg::tile_t visit_tile;
  logic           gain_req;
  logic [4:0]     gain_kr;
  logic [4:0]     gain_kc;
  logic [15:0]    gain;
  logic           init_busy;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  sfd_peak_tracker #(
    .W (W)
  ) u_dut (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .visit_valid (visit_valid),
    .visit_first (visit_first),
    .visit_kr    (visit_kr),
    .visit_kc    (visit_kc),
    .visit_re    (visit_re),
    .visit_im    (visit_im),
    .visit_tile  (visit_tile),
    .gain_req    (gain_req),
    .gain_kr     (gain_kr),
    .gain_kc     (gain_kc),
    .gain        (gain),
    .init_busy   (init_busy)
  );

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  longint average [512];
  int     mask    [512];

  function automatic int bitrev5(input int t);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if (t[bit_index])
        result |= 1 << (4 - bit_index);
    return result;
  endfunction

  // Field of a bin, taken row by row from the map table
  function automatic void map_bin(input int kr, input int kc, output int field, output bit tracked);
    int row;
    int column;
    int base;
    int address;
    int high;
    row     = kr;
    column  = kc;
    tracked = 1'b1;
    if (column >= 17) begin
      row    = (32 - row) % 32;
      column = 32 - column;
    end
    if (column >= 1 && column <= 15) begin
      address = 16 * column + row % 16;
      high    = (row >= 16) ? 1 : 0;
    end else begin
      base = (column == 0) ? 0 : 8;
      if (row >= 1 && row <= 7) begin
        address = base + row;
        high    = 0;
      end else if (row >= 17 && row <= 23) begin
        address = base + row - 16;
        high    = 1;
      end else if (row >= 9 && row <= 15) begin
        address = base + 16 - row;
        high    = 1;
      end else if (row >= 25 && row <= 31) begin
        address = base + 32 - row;
        high    = 0;
      end else if (row == 8 || row == 24) begin
        address = base;
        high    = 1;
      end else if (column == 0 && row == 16) begin
        address = 0;
        high    = 0;
      end else if (column == 16 && row == 0) begin
        address = 8;
        high    = 0;
      end else begin
        address = base;
        high    = 0;
        tracked = 1'b0;
      end
    end
    field = 2 * address + high;
  endfunction

  function automatic longint magnitude(input int re, input int im);
    longint a;
    longint b;
    a = (re < 0) ? -longint'(re) : longint'(re);
    b = (im < 0) ? -longint'(im) : longint'(im);
    if (a >= b)
      return a + (b >> 1);
    else
      return b + (a >> 1);
  endfunction

  function automatic void reference_reset();
    for (int field = 0; field < 512; field++) begin
      average[field] = 0;
      mask[field]    = UNITY;
    end
  endfunction

  // Loop bounds held in variables, so that the simulator keeps the
  // loops instead of unrolling them with every call inlined
  int columns   = 32;
  int positions = FRAME;

  // Spectrum and visit order of the tile in flight, [kc][position]
  int spectrum_re [32][32];
  int spectrum_im [32][32];
  int order       [32][32];

  // Visits of one forward frame in order, then the floor and the
  // rewrite of the words whose last visit it held
  function automatic void reference_frame(input sfd_pkg::tile_t tile, input int kc);
    int     field;
    bit     tracked;
    longint difference;
    longint sum;
    longint floor_value;
    int     first;
    int     count;
    longint value;
    bit     peak;
    if (!(tile.valid && tile.settings.learn))
      return;
    sum = 0;
    for (int t = 0; t < positions; t++) begin
      int kr;
      kr = order[kc][t];
      map_bin(kr, kc, field, tracked);
      if (!tracked)
        continue;
      difference     = 4096 * magnitude(spectrum_re[kc][t], spectrum_im[kc][t]) - average[field];
      difference     = difference >>> tile.settings.learn_shift;
      average[field] = average[field] + difference;
      sum            = sum + average[field];
    end
    floor_value = sum >> 5;
    if (kc == 0) begin
      first = 0;
      count = 8;
    end else if (kc == 16) begin
      first = 8;
      count = 8;
    end else if (kc >= 17) begin
      first = 16 * (32 - kc);
      count = 16;
    end else begin
      return;
    end
    for (int address = first; address < first + count; address++)
      for (int high = 0; high < 2; high++) begin
        value = average[2 * address + high];
        peak  = (4 * value > floor_value * longint'(tile.settings.peak_ratio))
              && ((value >> 12) > longint'(tile.settings.peak_min));
        mask[2 * address + high] = peak ? int'(tile.settings.notch_gain) : UNITY;
      end
  endfunction

  // ----------------------------------------------------------------
  // Cycle and gain checker
  // ----------------------------------------------------------------

  typedef struct {
    int cycle;
    int value;
    int kr;
    int kc;
  } expect_t;

  expect_t expected [$];
  int      cycle;
  int      passed;
  int      failed;
  int      printed;
  string   phase;

  // Last answer seen per bin, for the directed checks
  int answer [32][32];

  task automatic fail(input string message);
    failed++;
    if (printed < 20)
      $display("FAIL cycle %0d (%s): %s", cycle, phase, message);
    printed++;
  endtask

  task automatic tick();
    @(posedge clk);
    cycle++;
    #1;
    while (expected.size() != 0 && expected[0].cycle == cycle) begin
      expect_t entry;
      entry = expected.pop_front();
      answer[entry.kc][entry.kr] = int'(gain);
      if (int'(gain) == entry.value)
        passed++;
      else
        fail($sformatf("gain of (%0d,%0d) is %0d, expected %0d", entry.kr, entry.kc, gain, entry.value));
    end
  endtask

  // ----------------------------------------------------------------
  // Tracker memories against the reference
  // ----------------------------------------------------------------

  // Every field is compared at the update point of each frame, so that
  // a forwarding fault shows as a wrong average even where it changes
  // no gain. The words are read from the register file model.
  int memory_faults;

  task automatic check_memory();
    logic [63:0] word;
    int          faults;
    faults = 0;
    for (int address = 0; address < 256; address++) begin
      if (address < 128)
        word = u_dut.g_average[0].u_memory.u_macro.memory[address];
      else
        word = u_dut.g_average[1].u_memory.u_macro.memory[address - 128];
      for (int high = 0; high < 2; high++)
        if ({32'd0, word[32*high +: 32]} !== 64'(average[2*address + high])) begin
          if (faults < 4)
            fail($sformatf("average of word %0d %s is %0d, expected %0d", address, high ? "hi" : "lo",
                           word[32*high +: 32], average[2*address + high]));
          faults++;
        end
    end
    if (faults == 0)
      passed++;
    memory_faults += faults;
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic sfd_pkg::tile_t random_descriptor();
    logic [$bits(sfd_pkg::tile_t)-1:0] bits;
    for (int index = 0; index < $bits(bits); index++)
      bits[index] = 1'($urandom);
    return sfd_pkg::tile_t'(bits);
  endfunction

  function automatic sfd_pkg::tile_t random_tile(input bit learn);
    sfd_pkg::tile_t tile;
    tile                      = random_descriptor();
    tile.valid                = 1'b1;
    tile.settings.learn       = learn;
    tile.settings.learn_shift = 4'($urandom_range(0, 15));
    tile.settings.peak_ratio  = 8'($urandom_range(4, 40));
    tile.settings.peak_min    = 16'($urandom_range(0, 400));
    tile.settings.notch_gain  = 16'($urandom);
    return tile;
  endfunction

  function automatic int random_component(input int range_limit);
    int draw;
    draw = $urandom_range(0, 99);
    if (draw == 0)
      return -32768;
    else if (draw == 1)
      return 32767;
    else
      return $urandom_range(0, 2 * range_limit) - range_limit;
  endfunction

  function automatic void natural_order();
    for (int kc = 0; kc < columns; kc++)
      for (int t = 0; t < positions; t++)
        order[kc][t] = bitrev5(t);
  endfunction

  // Rows 0 first and 31 last, the others shuffled, so that a field is
  // visited again after 2 and 4 cycles as well
  function automatic void shuffled_order();
    int rows [$];
    for (int kc = 0; kc < columns; kc++) begin
      rows.delete();
      for (int kr = 1; kr < 31; kr++)
        rows.push_back(kr);
      rows.shuffle();
      order[kc][0]  = 0;
      order[kc][31] = 31;
      for (int t = 1; t < 31; t++)
        order[kc][t] = rows[t - 1];
    end
  endfunction

  // Columns 0 and 16 reordered so that the two visits of a field come
  // 1 to 5 cycles apart. In column 0 five fields are visited again after
  // 5 cycles, three after 4, three after 3 and two each after 2 and 1.
  // In column 16 the field of rows 5 and 27 is visited six times in a
  // row, so that five updates of it are in flight and the youngest must
  // win. Rows 14, 15, 17 and 18 are left
  // out there.
  int window_column0  [32] = '{0, 2, 3, 4, 5, 6, 30, 29, 28, 27, 26, 7, 9, 10, 25, 23,
                               22, 8, 24, 11, 12, 21, 20, 13, 14, 15, 16, 19, 18, 17, 1, 31};
  int window_column16 [32] = '{0, 5, 5, 27, 5, 27, 27, 16, 2, 3, 30, 29, 6, 7, 26, 25,
                               9, 10, 23, 22, 4, 28, 8, 24, 11, 21, 12, 20, 13, 19, 1, 31};

  function automatic void window_order();
    natural_order();
    for (int t = 0; t < positions; t++) begin
      order[0][t]  = window_column0[t];
      order[16][t] = window_column16[t];
    end
  endfunction

  function automatic void random_spectrum(input int range_limit);
    for (int kc = 0; kc < columns; kc++)
      for (int t = 0; t < positions; t++) begin
        spectrum_re[kc][t] = random_component(range_limit);
        spectrum_im[kc][t] = random_component(range_limit);
      end
  endfunction

  // A small background with the same few strong bins in every tile
  function automatic void peak_spectrum();
    random_spectrum(300);
    for (int kc = 0; kc < columns; kc++)
      for (int t = 0; t < positions; t++) begin
        int kr;
        kr = order[kc][t];
        if ((kr == 3 && kc == 5) || (kr == 29 && kc == 27) || (kr == 8 && kc == 0) || (kr == 24 && kc == 0)
            || (kr == 6 && kc == 16) || (kr == 26 && kc == 16) || (kr == 0 && kc == 9) || (kr == 0 && kc == 23)
            || (kr == 14 && kc == 1) || (kr == 18 && kc == 31) || (kr == 31 && kc == 1) || (kr == 1 && kc == 31)) begin
          spectrum_re[kc][t] = 12000 + $urandom_range(0, 4000);
          spectrum_im[kc][t] = -int'($urandom_range(0, 6000));
        end
      end
  endfunction

  function automatic void constant_spectrum(input int value);
    for (int kc = 0; kc < columns; kc++)
      for (int t = 0; t < positions; t++) begin
        spectrum_re[kc][t] = value;
        spectrum_im[kc][t] = 0;
      end
  endfunction

  task automatic idle_inputs();
    visit_valid = 1'b0;
    visit_first = 1'b0;
    visit_kr    = 5'($urandom);
    visit_kc    = 5'($urandom);
    visit_re    = W'($urandom);
    visit_im    = W'($urandom);
    visit_tile  = random_descriptor();
    gain_req    = 1'b0;
    gain_kr     = 5'($urandom);
    gain_kc     = 5'($urandom);
  endtask

  // One tile period. Visits of frame kc start at visit_offset + 64 kc,
  // gain requests gain_lead cycles later (negative: earlier). The
  // reference applies each frame once its visits and gain requests are
  // over. Returns early at stop, for a reset in mid-traffic.
  task automatic run_period(input sfd_pkg::tile_t tile, input bit gains_on, input int gain_lead,
                            input int visit_offset = 24, input int stop = PERIOD);
    int gain_offset;
    gain_offset = visit_offset + gain_lead;
    for (int p = 0; p < stop; p++) begin
      idle_inputs();

      if (tile.valid && p >= visit_offset) begin
        int q;
        int kc;
        int t;
        q  = p - visit_offset;
        kc = q / SLOT_PAIR;
        t  = q % SLOT_PAIR;
        if (kc < 32 && t < FRAME) begin
          visit_valid = 1'b1;
          visit_first = (kc == 0 && t == 0);
          visit_kr    = 5'(order[kc][t]);
          visit_kc    = 5'(kc);
          visit_re    = W'(spectrum_re[kc][t]);
          visit_im    = W'(spectrum_im[kc][t]);
          if (visit_first)
            visit_tile = tile;
        end
      end

      if (gains_on && p >= gain_offset) begin
        int q;
        int kc;
        int t;
        q  = p - gain_offset;
        kc = q / SLOT_PAIR;
        t  = q % SLOT_PAIR;
        if (kc < 32 && t < FRAME) begin
          int      field;
          bit      tracked;
          expect_t entry;
          gain_req = 1'b1;
          gain_kr  = 5'(bitrev5(t));
          gain_kc  = 5'(kc);
          map_bin(bitrev5(t), kc, field, tracked);
          if (tracked) begin
            entry.cycle = cycle + LATENCY;
            entry.value = mask[field];
            entry.kr    = bitrev5(t);
            entry.kc    = kc;
            expected.push_back(entry);
          end
        end

        // Before the frames of odd columns the idle request address
        // already names the first bin, so that the first answer must
        // come from a new read and not from the word still held.
        if (kc < 31 && t == SLOT_PAIR - 1 && kc % 2 == 0) begin
          gain_kr = 5'd0;
          gain_kc = 5'(kc + 1);
        end
      end

      if (tile.valid && p >= visit_offset && (p - visit_offset) % SLOT_PAIR == UPDATE_POINT
          && (p - visit_offset) / SLOT_PAIR < 32) begin
        reference_frame(tile, (p - visit_offset) / SLOT_PAIR);
        check_memory();
      end

      tick();
    end
    idle_inputs();

    // The last frame's point falls in the next period when the visits
    // start late. Its rewrite touches none of the words that the next
    // period's first frame reads.
    if (tile.valid && stop == PERIOD)
      for (int kc = 0; kc < columns; kc++)
        if (visit_offset + SLOT_PAIR * kc + UPDATE_POINT >= PERIOD)
          reference_frame(tile, kc);
  endtask

  function automatic sfd_pkg::tile_t empty_tile();
    sfd_pkg::tile_t tile;
    tile       = random_tile(1'b1);
    tile.valid = 1'b0;
    return tile;
  endfunction

  // Reset, then the initialization pass of 256 cycles
  task automatic reset_and_initialize();
    int busy_cycles;
    idle_inputs();
    expected.delete();
    rst = 1'b1;
    repeat (4) tick();
    if (init_busy !== 1'b1)
      fail("init_busy low during reset");
    else
      passed++;
    rst         = 1'b0;
    busy_cycles = 0;
    while (init_busy === 1'b1 && busy_cycles < 1000) begin
      tick();
      busy_cycles++;
    end
    if (busy_cycles != 256)
      fail($sformatf("initialization took %0d cycles, expected 256", busy_cycles));
    else
      passed++;
    reference_reset();
  endtask

  // ----------------------------------------------------------------
  // Directed case: conjugates of one field within a column
  // ----------------------------------------------------------------

  // Every field starts at 1,000 (A = 4,096,000). The rows below get
  // magnitude 1,160 in columns 0 and 16 at shift 4, so each of their
  // fields takes two visits 1 or 3 cycles apart and ends at 1,019 in
  // magnitude units, or 1,010 if the second visit misses the first.
  // Rows 4 and 20 (positions 4 and 5) are the two fields of one word.
  int strong_rows [8] = '{4, 28, 20, 12, 8, 24, 3, 29};

  function automatic void conjugate_spectrum();
    constant_spectrum(1000);
    for (int kc = 0; kc < columns; kc += 16)
      for (int t = 0; t < positions; t++)
        foreach (strong_rows[index])
          if (order[kc][t] == strong_rows[index])
            spectrum_re[kc][t] = 1160;
  endfunction

  // Magnitude 1,200 on fields at 1,000, shift 1: two visits give
  // 1,150 and a missed one 1,100. The six visits in column 16 start at
  // 20,000 and end near 1,000 only if each takes the youngest update.
  function automatic void window_spectrum();
    constant_spectrum(1200);
    spectrum_re[16][1] = 20000;
    for (int t = 2; t <= 6; t++)
      spectrum_re[16][t] = 0;
  endfunction

  task automatic check_average();
    int field;
    bit tracked;
    map_bin(4, 0, field, tracked);
    if (average[field] != 64'd4175360)
      fail($sformatf("reference average of (4,0) is %0d, expected 4175360", average[field]));
    else
      passed++;
  endtask

  task automatic check_notches();
    for (int kc = 0; kc < columns; kc += 16)
      foreach (strong_rows[index])
        if (answer[kc][strong_rows[index]] != 1234)
          fail($sformatf("bin (%0d,%0d) not notched after both visits, gain %0d",
                         strong_rows[index], kc, answer[kc][strong_rows[index]]));
        else
          passed++;
  endtask

  // ----------------------------------------------------------------
  // Plan of tile periods
  // ----------------------------------------------------------------

  typedef enum int {
    SPECTRUM_RANDOM,
    SPECTRUM_PEAKS,
    SPECTRUM_CONSTANT,
    SPECTRUM_CONJUGATE,
    SPECTRUM_WINDOW,
    SPECTRUM_KEEP
  } spectrum_t;

  typedef enum int {
    ORDER_NATURAL,
    ORDER_SHUFFLED,
    ORDER_WINDOW
  } order_t;

  typedef enum int {
    CHECK_NONE,
    CHECK_AVERAGE,
    CHECK_NOTCHES
  } check_t;

  typedef struct {
    string          phase;
    bit             reset;
    order_t         order;
    spectrum_t      spectrum;
    int             range_limit;
    sfd_pkg::tile_t tile;
    bit             gains_on;
    int             lead;
    int             offset;
    int             stop;
    check_t         check;
  } step_t;

  step_t plan [$];

  function automatic void add_step(input string name, input sfd_pkg::tile_t tile, input spectrum_t spectrum,
                                   input int range_limit = 0, input int lead = 0, input bit reset = 1'b0,
                                   input order_t order = ORDER_NATURAL, input bit gains_on = 1'b1, input int offset = 24,
                                   input int stop = PERIOD, input check_t check = CHECK_NONE);
    step_t step;
    step.phase       = name;
    step.reset       = reset;
    step.order       = order;
    step.spectrum    = spectrum;
    step.range_limit = range_limit;
    step.tile        = tile;
    step.gains_on    = gains_on;
    step.lead        = lead;
    step.offset      = offset;
    step.stop        = stop;
    step.check       = check;
    plan.push_back(step);
  endfunction

  function automatic sfd_pkg::tile_t set_tile(input bit learn, input int shift, input int ratio,
                                              input int peak_min, input int notch);
    sfd_pkg::tile_t tile;
    tile                      = random_tile(learn);
    tile.settings.learn_shift = 4'(shift);
    tile.settings.peak_ratio  = 8'(ratio);
    tile.settings.peak_min    = 16'(peak_min);
    tile.settings.notch_gain  = 16'(notch);
    return tile;
  endfunction

  int leads      [5] = '{-20, -5, 0, 3, 8};
  int peak_leads [4] = '{0, -30, -30, -5};

  function automatic void build_plan();
    add_step("first random tile", set_tile(1'b1, 2, 16, 4, 0), SPECTRUM_RANDOM, 2000, 0, 1'b1);

    for (int index = 0; index < 4; index++)
      add_step("random tiles", random_tile(1'b1), SPECTRUM_RANDOM, $urandom_range(100, 8000), leads[index]);

    add_step("empty periods", empty_tile(), SPECTRUM_KEEP, 0, 0);
    add_step("empty periods", empty_tile(), SPECTRUM_KEEP, 0, 0, 1'b0, ORDER_NATURAL, 1'b0);

    // Gain requests 30 cycles ahead of the visits hold back the mask
    // writes of the previous tile's last rewrite past the first visit
    // of the next tile, which brings a new notch gain. Visits from
    // cycle 31 leave 26 cycles between the last visit of the last of
    // these tiles and the first of the next, the least that the peak
    // rule allows before the settings change.
    for (int index = 0; index < 4; index++)
      add_step("strong peaks", set_tile(1'b1, 1, 16, 4, $urandom_range(0, 65535)), SPECTRUM_PEAKS, 0,
               peak_leads[index], 1'b0, ORDER_NATURAL, 1'b1, 31);

    for (int index = 0; index < 2; index++)
      add_step("hold", random_tile(1'b0), SPECTRUM_RANDOM, 10000, leads[index * 2]);

    for (int index = 0; index < 3; index++)
      add_step("shuffled order", random_tile(1'b1), SPECTRUM_RANDOM, 3000, leads[index], 1'b0, ORDER_SHUFFLED);

    add_step("conjugate setup", set_tile(1'b1, 0, 0, 2000, 0), SPECTRUM_CONSTANT, 1000, 0, 1'b1);
    add_step("conjugate learn", set_tile(1'b1, 4, 0, 1015, 1234), SPECTRUM_CONJUGATE, 0, 0, 1'b0, ORDER_NATURAL, 1'b1, 24,
             PERIOD, CHECK_AVERAGE);
    add_step("conjugate hold", random_tile(1'b0), SPECTRUM_KEEP, 0, 0, 1'b0, ORDER_NATURAL, 1'b1, 24, PERIOD,
             CHECK_NOTCHES);

    // Equal averages put 4 A exactly on the floor times 4 in frames of
    // 32 tracked visits. Then A = 1,001 moves at shift 13 towards 1,000
    // and must end just below 1,000 units (1,000 if the update rounds
    // the wrong way), against PEAK_MIN 1,000.
    add_step("rounding setup", set_tile(1'b1, 0, 4, 0, 999), SPECTRUM_CONSTANT, 1001, -5);
    add_step("rounding", set_tile(1'b1, 13, 0, 1000, 4321), SPECTRUM_CONSTANT, 1000, 3);
    add_step("rounding hold", random_tile(1'b0), SPECTRUM_KEEP, 0, 0);

    add_step("window setup", set_tile(1'b1, 0, 0, 60000, 0), SPECTRUM_CONSTANT, 1000, -20);
    add_step("window", set_tile(1'b1, 1, 0, 1120, 777), SPECTRUM_WINDOW, 0, 0, 1'b0, ORDER_WINDOW);
    add_step("window hold", random_tile(1'b0), SPECTRUM_KEEP, 0, 8);

    add_step("before reset", random_tile(1'b1), SPECTRUM_RANDOM, 3000, 0);
    add_step("reset in mid-traffic", random_tile(1'b1), SPECTRUM_RANDOM, 3000, -5, 1'b0, ORDER_NATURAL, 1'b1, 24,
             1100);
    add_step("first cycle after initialization", random_tile(1'b1), SPECTRUM_RANDOM, 3000, 0, 1'b1, ORDER_NATURAL,
             1'b1, 0);
    add_step("after reset", random_tile(1'b1), SPECTRUM_RANDOM, 3000, 3);

    for (int index = 0; index < 12; index++) begin
      int mode;
      mode = $urandom_range(0, 5);
      add_step("mixed", (mode == 1) ? empty_tile() : random_tile(mode != 2),
               (mode == 0) ? SPECTRUM_PEAKS : SPECTRUM_RANDOM, $urandom_range(50, 12000),
               leads[$urandom_range(0, 4)], 1'b0, (mode == 5) ? ORDER_SHUFFLED : ORDER_NATURAL);
    end
  endfunction

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle         = 0;
    passed        = 0;
    failed        = 0;
    printed       = 0;
    memory_faults = 0;
    test_en = 1'b0;
    rst     = 1'b1;
    idle_inputs();
    build_plan();

    foreach (plan[index]) begin
      phase = plan[index].phase;
      if (plan[index].reset)
        reset_and_initialize();
      case (plan[index].order)
        ORDER_SHUFFLED: shuffled_order();
        ORDER_WINDOW:   window_order();
        default:        natural_order();
      endcase
      case (plan[index].spectrum)
        SPECTRUM_RANDOM:    random_spectrum(plan[index].range_limit);
        SPECTRUM_PEAKS:     peak_spectrum();
        SPECTRUM_CONSTANT:  constant_spectrum(plan[index].range_limit);
        SPECTRUM_CONJUGATE: conjugate_spectrum();
        SPECTRUM_WINDOW:    window_spectrum();
        default:            ;
      endcase
      foreach (answer[kc, kr])
        answer[kc][kr] = -1;
      run_period(plan[index].tile, plan[index].gains_on, plan[index].lead, plan[index].offset, plan[index].stop);
      if (plan[index].check == CHECK_AVERAGE)
        check_average();
      else if (plan[index].check == CHECK_NOTCHES)
        check_notches();
    end

    phase = "drain";
    repeat (80) tick();
    if (expected.size() != 0)
      fail($sformatf("%0d gain answers never checked", expected.size()));

    $display("%0d passed, %0d failed, %0d wrong averages", passed, failed, memory_faults);
    $finish;
  end

endmodule
