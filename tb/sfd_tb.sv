// ==================================================================
// sfd_tb.sv : self-checking top-level testbench of the channel
// ==================================================================

`timescale 1ns/1ps

module sfd_tb;
  import sfd_model_pkg::*;
  import sfd_tb_pkg::*;

  // ================================================================
  // Design under test
  // ================================================================

  logic         clk_core = 0;
  logic         clk_pix = 0;
  logic         rst_core_n = 0;
  logic         rst_pix_n = 0;
  logic [63:0]  pixel_data = 0;
  logic         pixel_cfg = 0;
  logic         pixel_last = 0;
  logic         pixel_valid = 0;
  wire          pixel_ready;
  wire  [63:0]  defect_data;
  wire          defect_valid;
  logic         defect_ready = 0;
  logic [255:0] cap_in_data = 0;
  logic         cap_in_valid = 0;
  wire  [255:0] cap_out_data;
  wire          cap_out_valid;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  sfd_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .pixel_data    (pixel_data),
    .pixel_cfg     (pixel_cfg),
    .pixel_last    (pixel_last),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .defect_data   (defect_data),
    .defect_valid  (defect_valid),
    .defect_ready  (defect_ready),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ================================================================
  // Run state
  // ================================================================

  localparam int PERIOD_CYCLES = 2048;
  localparam int PIX_CLOSE_EDGES = 3;
  localparam int CORE_CLOSE_EDGES = 3;
  localparam int INIT_CYCLES = 256;

  string            test_name;
  int               seed;
  int               errors = 0;
  sfd_channel_model model;
  sfd_scoreboard    board;
  bit               checks_on = 0;
  bit               released_once = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 12) $display("ERROR: %0.3f ns: %s", $realtime, text);
  endtask

  task automatic require(bit condition, string text);
    if (!condition) fail({"scenario not reached: ", text});
  endtask

  // ================================================================
  // Clocks
  // ================================================================

  real     period_ns = 0.943;
  real     core_high;
  real     core_low;
  realtime core_edge_time = 0;
  realtime pix_edge_time = 0;
  longint  core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    core_high = $rtoi(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  initial begin
    #0.31;
    forever #0.625 clk_pix = ~clk_pix;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge clk_pix) pix_edge_time = $realtime;

  // ================================================================
  // Pixel source
  // ================================================================

  sfd_item_t stream [$];
  int        stream_pos = 0;
  bit        source_fast = 0;
  bit        hold_at_line_start = 0;
  bit        held = 0;
  bit        offering = 0;
  longint    rate_origin = 0;
  longint    rate_pixels = 0;
  bit        ready_at_edge = 0;
  int        accepted_beats = 0;
  int        pix_edges_in_reset = 0;
  bit        expect_first_access = 0;
  bit        exact_close = 0;
  int        window_accepts = 0;
  int        first_accesses = 0;
  longint    core_release_cycle = -1;

  // sustained 0.300 pixels per clk_core cycle
  function automatic bit rate_allows();
    return (rate_pixels + 4) * 10 <= (core_cycle - rate_origin) * 3;
  endfunction

  function automatic void restart_rate();
    rate_origin = core_cycle;
    rate_pixels = 0;
  endfunction

  always @(negedge clk_pix) begin
    ready_at_edge = pixel_ready;
    if (checks_on && $isunknown(pixel_ready)) fail("pixel_ready is unknown");
    held = hold_at_line_start && !offering && stream_pos < stream.size()
           && !stream[stream_pos].cfg && beat_in_line() == 0;
    if (stream_pos < stream.size() && !held
        && (offering || stream[stream_pos].cfg || source_fast || rate_allows())) begin
      offering = 1;
      pixel_valid <= 1;
      pixel_cfg   <= stream[stream_pos].cfg;
      pixel_last  <= stream[stream_pos].last;
      pixel_data  <= stream[stream_pos].data;
    end else begin
      offering = 0;
      pixel_valid <= 0;
      pixel_cfg   <= 0;
      pixel_last  <= 0;
    end
  end

  always @(posedge clk_pix) begin
    bit accepted;
    accepted = pixel_valid && ready_at_edge;
    if (!rst_pix_n || !rst_core_n) pix_edges_in_reset++;
    else pix_edges_in_reset = 0;
    if (accepted && pix_edges_in_reset > PIX_CLOSE_EDGES)
      fail($sformatf("beat accepted %0d clk_pix edges into a reset", pix_edges_in_reset));
    if (accepted && pix_edges_in_reset > 0) window_accepts++;
    if (expect_first_access && ready_at_edge) begin
      if (pixel_valid) first_accesses++;
      else fail("no beat offered in the first cycle of pixel_ready after a reset");
      expect_first_access = 0;
    end
    if (accepted) begin
      model.beat(pixel_cfg, pixel_last, pixel_data);
      accepted_beats++;
      if (!pixel_cfg) rate_pixels += 4;
      stream_pos++;
      offering = 0;
    end
  end

  // pixel_ready comes from a flop
  always @(pixel_ready)
    if (checks_on && $realtime != pix_edge_time)
      fail("pixel_ready changed away from a rising clk_pix edge");

  always @(posedge pixel_ready)
    if (checks_on && core_release_cycle >= 0 && core_cycle - core_release_cycle < INIT_CYCLES)
      fail($sformatf("pixel_ready rose %0d cycles after a core reset, before initialization",
                     core_cycle - core_release_cycle));

  // ================================================================
  // Defect stream receiver
  // ================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int        ready_mode = READY_ALWAYS;
  int        ready_percent = 50;
  bit        valid_sample = 0;
  bit [63:0] data_sample = 0;
  bit        previous_valid = 0;
  bit [63:0] previous_data = 0;
  bit        previous_ready = 0;
  int        core_edges_in_reset = 0;
  int        low_stretch = 0;
  bit        burst_armed = 0;
  int        burst_words = 0;
  int        bursts_checked = 0;
  int        words_received = 0;
  int        ready_after_reset = 0;

  always @(negedge clk_core) begin
    valid_sample = defect_valid;
    data_sample = defect_data;

    if (checks_on) begin
      if ($isunknown(defect_valid) || (defect_valid && $isunknown(defect_data)))
        fail("record stream is unknown after reset");
      if (previous_valid && !previous_ready && core_edges_in_reset < CORE_CLOSE_EDGES
          && (!valid_sample || data_sample != previous_data))
        fail($sformatf("defect word changed or withdrawn before it was taken (%0d edges into a core reset)",
                       core_edges_in_reset));
      if (core_edges_in_reset >= CORE_CLOSE_EDGES && valid_sample)
        fail("defect_valid is high after the core reset request reached it");
    end

    case (ready_mode)
      READY_ALWAYS: defect_ready <= 1;
      READY_RANDOM: defect_ready <= ($urandom_range(99) < ready_percent);
      default:      defect_ready <= 0;
    endcase
    if (ready_after_reset > 0) begin
      defect_ready <= 1;
      ready_after_reset--;
    end

    previous_valid = valid_sample;
    previous_data = data_sample;
  end

  always @(posedge clk_core) begin
    bit taken;
    taken = checks_on && valid_sample && defect_ready;
    previous_ready = defect_ready;
    if (!rst_core_n) core_edges_in_reset++;
    else core_edges_in_reset = 0;

    // the snapshot of a full queue ends with its kept status place
    if (defect_ready && low_stretch > 3 * PERIOD_CYCLES) begin
      burst_armed = 1;
      burst_words = 0;
    end
    if (defect_ready) low_stretch = 0;
    else low_stretch++;
    if (taken && core_edges_in_reset > CORE_CLOSE_EDGES)
      fail($sformatf("record taken %0d clk_core edges into a core reset", core_edges_in_reset));
    if (taken) begin
      words_received++;
      board.receive(data_sample, core_cycle);
      if (burst_armed) begin
        burst_words++;
        if (burst_words == QUEUE_DEPTH) begin
          if (data_sample[63:62] != KIND_STATUS)
            fail($sformatf("word %0d after a long stall is not a status record: %s", QUEUE_DEPTH,
                           describe(data_sample)));
          bursts_checked++;
          burst_armed = 0;
        end
      end
    end
    if (!defect_ready) burst_armed = 0;
  end

  // defect_valid comes from a flop
  always @(defect_valid)
    if (checks_on && $realtime != core_edge_time)
      fail("defect_valid changed away from a rising clk_core edge");

  // ================================================================
  // Capture bus
  // ================================================================

  bit [256:0] capture_history [$];
  int         capture_checked = 0;

  always @(negedge clk_core) begin
    bit [256:0] driven;
    if (capture_history.size() >= 2) begin
      bit [256:0] expected;
      expected = capture_history[capture_history.size() - 2];
      if ({cap_out_valid, cap_out_data} !== expected)
        fail($sformatf("cap_out differs from cap_in of two edges before (valid %0b, expected %0b)",
                       cap_out_valid, expected[256]));
      capture_checked++;
    end
    for (int k = 0; k < 8; k++) driven[32*k +: 32] = $urandom;
    driven[256] = $urandom_range(1);
    cap_in_data <= driven[255:0];
    cap_in_valid <= driven[256];
    capture_history.push_back(driven);
    if (capture_history.size() > 2) void'(capture_history.pop_front());
  end

  // ================================================================
  // Resets
  // ================================================================

  // within 60 ps of an edge of either clock
  function automatic bit near_edge();
    real since;
    real phase;
    since = $realtime - pix_edge_time;
    phase = since - 0.625 * $floor(since / 0.625);
    if (phase < 0.06 || phase > 0.565) return 1;
    since = $realtime - core_edge_time;
    if (since < 0.06 || since > period_ns - 0.06) return 1;
    if (since > core_high - 0.06 && since < core_high + 0.06) return 1;
    return 0;
  endfunction

  task automatic wait_unaligned();
    @(posedge clk_core);
    #0.1;
    while (near_edge()) #0.02;
  endtask

  // now is just after a clk_pix fall with a beat offered, so the reset comes next
  bit valid_at_reset;

  task automatic assert_reset(bit core, bit immediate = 0);
    if (immediate) while (near_edge()) #0.02;
    else wait_unaligned();
    if (core) rst_core_n = 0;
    else rst_pix_n = 0;
    valid_at_reset = defect_valid;
    window_accepts = 0;
    model.reset_assert(core);
  endtask

  task automatic release_reset(bit core, bit immediate = 0);
    if (exact_close && window_accepts != PIX_CLOSE_EDGES)
      fail($sformatf("pixel port took %0d beats after the reset, the synchronizers allow exactly %0d",
                     window_accepts, PIX_CLOSE_EDGES));
    exact_close = 0;
    if (immediate) while (near_edge()) #0.02;
    else wait_unaligned();
    if (core) rst_core_n = 1;
    else rst_pix_n = 1;
    model.reset_release();
    if (core) begin
      board.flush();
      core_release_cycle = core_cycle;
      ready_after_reset = 2;
    end
    expect_first_access = 1;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_pix_n = 0;
    repeat (12) @(posedge clk_core);
    wait_unaligned();
    rst_pix_n = 1;
    repeat (3) @(posedge clk_core);
    wait_unaligned();
    rst_core_n = 1;
    core_release_cycle = core_cycle;
    checks_on = 1;
    restart_rate();
  endtask

  // ================================================================
  // Stream building
  // ================================================================

  function automatic void add_write(int address, bit [31:0] value);
    stream.push_back(config_item(address, value));
  endfunction

  function automatic void add_lines(sfd_pattern pattern, int first, int count);
    for (int l = first; l < first + count; l++) pattern.line_items(l, stream);
  endfunction

  // a line with a write after beat 'position'
  function automatic void add_line_with_write(sfd_pattern pattern, int line, int position,
                                              int address, bit [31:0] value);
    sfd_item_t items [$];
    pattern.line_items(line, items);
    foreach (items[b]) begin
      stream.push_back(items[b]);
      if (b == position) add_write(address, value);
    end
  endfunction

  function automatic sfd_pattern wafer_pattern(int noise_seed);
    sfd_pattern pattern;
    pattern = new(noise_seed);
    pattern.noise = 160;
    pattern.add_wave(5000, 4, 0);
    pattern.add_wave(3000, 0, 4);
    pattern.add_wave(2000, 16, 8);
    pattern.add_wave(1500, 8, 8, 5);
    pattern.add_wave(1200, 0, 16);
    pattern.add_blob(40, 60, 3, 3, 4000);
    pattern.add_diagonal(50, 30, 4, 1, 4000);
    pattern.add_diagonal(33, 110, 5, -1, -3500);
    pattern.add_u(70, 80, -4000);
    pattern.add_blob(60, 26, 2, 4, 5000);
    pattern.add_blob(77, 44, 4, 2, 4500);
    pattern.add_point(90, 100, 6000);
    return pattern;
  endfunction

  // ================================================================
  // Waiting
  // ================================================================

  task automatic wait_stream_sent(int limit_cycles);
    longint start;
    int seen;
    start = core_cycle;
    seen = accepted_beats;
    while (stream_pos < stream.size()) begin
      @(posedge clk_core);
      if (accepted_beats != seen) begin
        seen = accepted_beats;
        start = core_cycle;
      end
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("stream stalled at item %0d of %0d", stream_pos, stream.size()));
        return;
      end
    end
  endtask

  // every tile whose lines are complete has been reported
  task automatic wait_records(int limit_cycles);
    longint start;
    int seen;
    wait_stream_sent(6 * PERIOD_CYCLES);
    start = core_cycle;
    seen = words_received;
    while (!board.complete()) begin
      @(posedge clk_core);
      if (words_received != seen) begin
        seen = words_received;
        start = core_cycle;
      end
      if (core_cycle - start > limit_cycles) begin
        if (board.expected.size() > 0)
          fail($sformatf("records missing: next expected %s", describe(board.expected[0].word)));
        else
          fail("a complete tile was never reported");
        return;
      end
    end
  endtask

  task automatic wait_status(int swath, int row, int col, int limit_cycles);
    longint start;
    start = core_cycle;
    while (!board.status_received(swath, row, col)) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("status of swath %0d row %0d column %0d never arrived", swath, row, col));
        return;
      end
    end
  endtask

  // a pixel beat in the middle of a line is offered and pixel_ready is high
  task automatic wait_offered(bit mid_line);
    for (int k = 0; k < 4 * PERIOD_CYCLES; k++) begin
      @(negedge clk_pix);
      #0.03;
      if (pixel_valid && pixel_ready && !pixel_cfg
          && (!mid_line || (beat_in_line() >= 6 && beat_in_line() <= 24))) return;
    end
    fail("the source never offered a beat to an open port");
  endtask

  // the source stops before the first beat of a line
  task automatic wait_line_start();
    hold_at_line_start = 1;
    for (int k = 0; k < 4 * PERIOD_CYCLES && !held; k++) @(posedge clk_pix);
    if (!held) fail("the source never reached a line start");
  endtask

  // beat index of the next item within its line
  function automatic int beat_in_line();
    int count;
    count = 0;
    for (int k = stream_pos - 1; k >= 0; k--) begin
      if (!stream[k].cfg && stream[k].last) break;
      if (!stream[k].cfg) count++;
    end
    return count;
  endfunction

  // ================================================================
  // Runs
  // ================================================================

  task automatic test_workload();
    sfd_pattern pattern;
    longint first_cycle, last_cycle;
    int first_tile, last_tile;
    int cycles_per_tile;
    pattern = wafer_pattern(seed);
    add_write(REG_HIT_LOW, 1);
    add_write(REG_LEARN_SHIFT, 2);
    add_lines(pattern, 0, 37);
    add_line_with_write(pattern, 37, 11, REG_HIT_LOW, 1);
    add_lines(pattern, 38, 66);
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);

    // steady state from tile row 1 on
    first_tile = -1;
    foreach (board.status_tile[i]) begin
      if (board.status_row[i] >= 1 && first_tile < 0) begin
        first_tile = board.status_tile[i];
        first_cycle = board.status_cycle[i];
      end
      last_tile = board.status_tile[i];
      last_cycle = board.status_cycle[i];
    end
    if (first_tile >= 0 && last_tile > first_tile) begin
      cycles_per_tile = (last_cycle - first_cycle + (last_tile - first_tile) / 2) / (last_tile - first_tile);
      $display("FIGURE cycles_per_tile %0d", cycles_per_tile);
      if (cycles_per_tile > PERIOD_CYCLES)
        fail($sformatf("%0d cycles per valid tile in steady state, more than %0d", cycles_per_tile, PERIOD_CYCLES));
    end else begin
      fail("too few tiles for the throughput figure");
    end
    require(board.status_seen == 20, "20 tiles reported");
  endtask

  // same stream at two source rates, each checked against the model and the other
  task automatic test_config();
    sfd_pattern pattern;
    int first_stream_end;
    bit [63:0] first_words [$];
    bit stepped_then_written;

    pattern = wafer_pattern(seed);
    pattern.add_blob(30, 70, 3, 4, 3000);
    add_write(REG_HIT_HIGH, 6);
    add_write(REG_THRESHOLD + 1, 300);
    add_write(REG_LEARN_SHIFT, 3);
    add_lines(pattern, 0, 10);
    add_line_with_write(pattern, 10, 13, REG_THRESHOLD + 2, 200);
    add_lines(pattern, 11, 13);
    add_write(REG_NOTCH_GAIN, 8192);
    add_write(REG_PEAK_RATIO, 12);
    add_line_with_write(pattern, 24, 0, REG_THRESHOLD + 3, 777);
    add_lines(pattern, 25, 15);
    add_line_with_write(pattern, 40, 20, REG_DC_GAIN, 2048);
    add_lines(pattern, 41, 7);
    add_write(REG_THRESHOLD + 0, 100);
    add_write(REG_THRESHOLD + 0, 90);
    add_write(REG_HIT_HIGH, 40);
    add_write(8'h0C, 32'hFFFF_FFFF);
    add_lines(pattern, 48, 32);
    first_stream_end = stream.size();

    ready_mode = READY_ALWAYS;
    source_fast = 0;
    wait_records(4 * PERIOD_CYCLES);
    first_words = board.received;

    stepped_then_written = 0;
    foreach (model.results[i]) begin
      sfd_tile_result r;
      r = model.results[i];
      if (r.written && r.row > 0)
        foreach (model.results[j])
          if (model.results[j].row == r.row - 1 && model.results[j].col == r.col
              && model.results[j].swath == r.swath
              && model.results[j].threshold_after != model.results[j].threshold_used)
            stepped_then_written = 1;
    end
    require(stepped_then_written, "a written threshold meets a threshold step of the same column");

    // same stream at full speed after a core reset
    repeat (200) @(posedge clk_core);
    assert_reset(1);
    repeat (20) @(posedge clk_core);
    source_fast = 1;
    for (int k = 0; k < first_stream_end; k++) stream.push_back(stream[k]);
    release_reset(1);
    board.received.delete();
    wait_records(4 * PERIOD_CYCLES);
    if (board.received.size() != first_words.size())
      fail($sformatf("two source rates give %0d and %0d words", first_words.size(), board.received.size()));
    else
      foreach (first_words[i])
        if (!sfd_scoreboard::same_record(board.received[i], first_words[i])) begin
          fail($sformatf("two source rates differ at word %0d: %s against %s", i,
                         describe(board.received[i]), describe(first_words[i])));
          break;
        end
  endtask

  task automatic test_learn_hold();
    sfd_pattern pattern;
    int hold_tiles, diag_tiles, relearn_tiles;
    pattern = wafer_pattern(seed);
    pattern.add_wave(2500, 8, 0, 0, 56);
    for (int k = 0; k < 17; k++) pattern.add_point(29 + 2 * (k / 6), 52 + 3 * (k % 6), 4000);
    add_write(REG_CONTROL, 3);
    add_write(REG_DIAG_SELECT, 5'b00010);
    add_write(REG_LEARN_SHIFT, 2);
    add_write(REG_HIT_LOW, 1);
    add_lines(pattern, 0, 12);
    add_line_with_write(pattern, 12, 7, REG_CONTROL, 2);
    add_write(REG_DIAG_SELECT, 5'b10001);
    add_lines(pattern, 13, 27);
    add_write(REG_CONTROL, 0);
    add_lines(pattern, 40, 20);
    add_line_with_write(pattern, 60, 30, REG_CONTROL, 3);
    add_write(REG_DIAG_SELECT, 5'b00100);
    add_lines(pattern, 61, 43);
    source_fast = 1;
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);

    hold_tiles = 0;
    diag_tiles = 0;
    relearn_tiles = 0;
    foreach (model.results[i]) begin
      if (!model.results[i].learn) hold_tiles++;
      if (model.results[i].diag) diag_tiles++;
      if (model.results[i].learn && model.results[i].row == 3) relearn_tiles++;
    end
    require(hold_tiles == 10 && relearn_tiles == 5, "two rows held and one relearned");
    require(diag_tiles == 4, "residual records from four tiles");
    require(model.results.size() == 20 && model.results[7].overflow, "cluster table overflow in tile (1,2)");
  endtask

  task automatic test_conjugate();
    sfd_pattern pattern;
    int onset;
    pattern = new(seed);
    pattern.noise = 40;
    pattern.add_wave(5000, 0, 4);
    pattern.add_wave(4000, 0, 8, 3);
    pattern.add_wave(3000, 16, 4, 7);
    pattern.add_wave(2500, 16, 8);
    pattern.add_wave(2000, 0, 16);
    pattern.add_wave(1500, 16, 16);
    pattern.add_blob(45, 50, 2, 2, 3000);
    add_write(REG_CONTROL, 3);
    add_write(REG_DIAG_SELECT, 5'b11111);
    add_write(REG_LEARN_SHIFT, 3);
    add_write(REG_PEAK_MIN, 120);
    add_write(REG_NOTCH_GAIN, 4096);
    add_lines(pattern, 0, 24);
    add_write(REG_NYQ_GAIN, 0);
    add_lines(pattern, 24, 32);
    source_fast = 1;
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);

    // notches must appear only after several tiles of learning
    onset = -1;
    foreach (model.results[i])
      if (onset < 0 && model.results[i].notched_fields >= 5) onset = i;
    $display("conjugate: notch onset at tile %0d", onset);
    require(onset >= 2 && onset <= 8, "notches switch on after a few tiles");
    require(model.tracker.is_notched(4, 0) && model.tracker.is_notched(28, 0)
            && model.tracker.is_notched(8, 0) && model.tracker.is_notched(24, 0)
            && model.tracker.is_notched(4, 16) && model.tracker.is_notched(8, 16)
            && model.tracker.is_notched(16, 0),
            "conjugate pairs of columns 0 and 16 are notched");
  endtask

  task automatic test_backpressure();
    sfd_pattern pattern;
    pattern = wafer_pattern(seed);
    add_write(REG_CONTROL, 3);
    add_write(REG_DIAG_SELECT, 5'b10101);
    add_write(REG_HIT_LOW, 1);
    add_lines(pattern, 0, 80);
    source_fast = 1;

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    repeat (3 * PERIOD_CYCLES) @(posedge clk_core);
    ready_mode = READY_LOW;
    repeat (4 * PERIOD_CYCLES) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    repeat (300) @(posedge clk_core);
    ready_mode = READY_RANDOM;
    ready_percent = 5;
    repeat (PERIOD_CYCLES) @(posedge clk_core);
    ready_mode = READY_LOW;
    repeat (3 * PERIOD_CYCLES + 500) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);

    require(board.dropped > 0 && board.status_dropped > 0, "records and status records dropped");
    require(bursts_checked == 2, "two full-queue snapshots checked");
  endtask

  task automatic test_core_reset();
    sfd_pattern pattern;
    real width;
    bit full_at_reset;
    pattern = wafer_pattern(seed);
    add_write(REG_HIT_HIGH, 4);
    add_write(REG_DC_GAIN, 16384);
    add_write(REG_NOTCH_GAIN, 12000);
    add_write(REG_THR_MAX, 4000);
    add_write(REG_THRESHOLD + 4, 40);
    add_lines(pattern, 0, 128);
    source_fast = 1;
    ready_mode = READY_ALWAYS;

    // mid-line, while records flow
    wait_status(0, 0, 2, 16 * PERIOD_CYCLES);
    wait_offered(1);
    require(stream.size() - stream_pos > 20 * LINE_BEATS, "beats flowing at the core reset");
    assert_reset(1, 1);
    repeat (25) @(posedge clk_core);
    stream.insert(stream_pos + 3, config_item(REG_DIAG_SELECT, 5'b01000));
    stream.insert(stream_pos + 4, config_item(REG_CONTROL, 3));
    release_reset(1);
    wait_records(4 * PERIOD_CYCLES);
    require(first_accesses == 1, "a beat taken in the first cycle after the core reset");
    require(model.swaths[1].discarded > 0 && model.swaths[1].writes.size() == 2,
            "rest of the line discarded after the core reset, writes kept");
    begin
      bit stepped;
      stepped = 0;
      foreach (model.results[i])
        if (model.results[i].swath == 0 && model.results[i].threshold_after != 256) stepped = 1;
      require(stepped, "thresholds stepped away from their reset value before the core reset");
    end

    // at a line boundary, with a record offered and not taken
    // The receiver stops before the source is held, so that a record is
    // still queued at the line start. The first part used up its stream,
    // so the lines added here bring tile row 2 and its records.
    add_lines(pattern, 0, 56);
    ready_mode = READY_LOW;
    for (int k = 0; k < 2 * PERIOD_CYCLES && !defect_valid; k++) @(posedge clk_core);
    wait_line_start();
    repeat (100) @(posedge clk_core);
    assert_reset(1);
    require(valid_at_reset, "a record offered and not taken at the core reset");
    repeat (6) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    release_reset(1);
    hold_at_line_start = 0;
    add_lines(pattern, 0, 32);
    wait_records(4 * PERIOD_CYCLES);
    require(first_accesses == 2, "a beat taken in the first cycle after the second core reset");
    require(model.swaths[2].discarded == 0 && model.swaths[2].lines_complete() >= TILE,
            "the swath after a reset at a line start begins with its first beat");

    // shortest pulse, against a full FIFO, released just ahead of a clk_core edge
    // The request then ends in clk_core before the flush window of the pixel
    // side arrives there. The read side must hold its pointer at 0 until that
    // window has closed, or a beat of the old swath reaches the new one.
    if (!$value$plusargs("reset_ns=%f", width)) width = 2.5;
    if (width < 2.5) fail($sformatf("a reset of %0.3f ns is shorter than two clk_pix periods", width));
    add_lines(pattern, 32, 80);
    wait_status(2, 0, 1, 16 * PERIOD_CYCLES);
    full_at_reset = 0;
    for (int k = 0; k < 4 * PERIOD_CYCLES && !full_at_reset; k++) begin
      @(posedge clk_pix);
      #0.08;
      if (pixel_valid && !pixel_ready && !near_edge()) begin
        realtime release_at, to_core;
        release_at = $realtime + width;
        to_core = core_edge_time + period_ns * $ceil((release_at - core_edge_time) / period_ns) - release_at;
        full_at_reset = to_core > 0.06 && to_core < 0.22;
      end
    end
    require(full_at_reset, "a short core reset against a full FIFO, released just ahead of a clk_core edge");
    assert_reset(1, 1);
    #(width);
    release_reset(1, 1);
    stream_pos = stream.size();
    add_lines(pattern, 0, 40);
    wait_records(4 * PERIOD_CYCLES);
    require(first_accesses == 3 && model.swaths[3].lines_complete() >= TILE,
            "the swath after the short core reset is reported");
  endtask

  task automatic test_pix_reset();
    sfd_pattern pattern;
    pattern = wafer_pattern(seed);
    add_write(REG_NOTCH_GAIN, 6000);
    add_write(REG_HIT_HIGH, 10);
    add_write(REG_HIT_LOW, 2);
    add_write(REG_THRESHOLD + 2, 100);
    add_lines(pattern, 0, 60);
    add_write(REG_DC_GAIN, 32768);
    add_write(REG_THRESHOLD + 1, 7);
    add_lines(pattern, 60, 20);
    source_fast = 0;
    ready_mode = READY_ALWAYS;

    // row 1 has begun and row 2 cannot have
    wait_status(0, 1, 0, 20 * PERIOD_CYCLES);
    if (model.swaths[0].lines_complete() >= 2 * WINDOW + TILE) fail("row 2 had its lines before the pixel reset");
    require(model.swaths[0].writes.size() == 6, "a write pending for row 3 at the pixel reset");
    wait_offered(0);
    require(model.tracker.notched_fields > 0, "learned notches before the pixel reset");
    source_fast = 1;
    exact_close = 1;
    assert_reset(0, 1);
    repeat (8) @(posedge clk_pix);
    stream_pos = stream.size();
    add_lines(pattern, 0, 32);
    repeat (30) @(posedge clk_core);
    release_reset(0);
    source_fast = 1;
    wait_records(6 * PERIOD_CYCLES);
    require(first_accesses == 1, "a beat taken in the first cycle after the pixel reset");
    require(board.status_received(0, 1, 4) && !board.status_received(0, 2, 0),
            "the row in progress completed and no later row started");
    require(board.status_received(1, 0, 4), "the new swath is reported");
  endtask

  task automatic test_capture();
    sfd_pattern pattern;
    pattern = wafer_pattern(seed);
    add_lines(pattern, 0, 96);
    source_fast = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_status(0, 0, 0, 16 * PERIOD_CYCLES);
    wait_offered(0);
    source_fast = 1;
    exact_close = 1;
    assert_reset(1, 1);
    repeat (40) @(posedge clk_core);

    // the source drops the rest of its swath
    stream_pos = stream.size();
    add_lines(pattern, 0, 33);
    release_reset(1);
    ready_mode = READY_ALWAYS;
    wait_records(6 * PERIOD_CYCLES);
    require(capture_checked > 10000, "capture bus checked in every cycle");
  endtask

  task automatic test_config_full();
    sfd_pattern pattern;
    int unlisted [] = '{8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h30, 8'h40,
                        8'h80, 8'h8B, 8'h90, 8'hFF};
    pattern = wafer_pattern(seed);

    // a recipe of many writes before line 0, unlisted addresses last
    for (int pass = 0; pass < 3; pass++)
      for (int address = 0; address < 24; address++)
        add_write(address, 32'hA5A5_0000 | (address * 37 + pass * 11));
    add_write(REG_CONTROL, 32'hFFFF_FFFD);
    add_write(REG_LEARN_SHIFT, 2);
    add_write(REG_PEAK_RATIO, 16);
    add_write(REG_PEAK_MIN, 4);
    add_write(REG_NOTCH_GAIN, 0);
    add_write(REG_DC_GAIN, 0);
    add_write(REG_NYQ_GAIN, 32768);
    add_write(REG_HIT_LOW, 1);
    add_write(REG_HIT_HIGH, 20);
    add_write(REG_THR_MIN, 32);
    add_write(REG_THR_MAX, 8000);
    for (int c = 0; c < TILE_COLUMNS; c++) add_write(REG_THRESHOLD + c, 150 + 40 * c);
    foreach (unlisted[i]) add_write(unlisted[i], 32'h0000_0003 + i);
    add_write(REG_DIAG_SELECT, 32'hFFFF_FFE0);

    // pixel_last and bits 31:8 of a write are ignored
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      sfd_item_t item;
      item = config_item(REG_THRESHOLD + c, 170 + 30 * c);
      item.data[31:8] = 24'hC3A55A + c;
      item.last = 1;
      stream.push_back(item);
    end

    // three rows pending, then a fourth
    add_lines(pattern, 0, 6);
    add_write(REG_THRESHOLD + 1, 500);
    add_lines(pattern, 6, 21);
    add_write(REG_THRESHOLD + 2, 60);
    add_write(REG_HIT_HIGH, 8);
    add_lines(pattern, 27, 24);
    add_write(REG_THRESHOLD + 3, 70);
    add_lines(pattern, 51, 24);
    add_write(REG_THRESHOLD + 4, 80);
    add_lines(pattern, 75, 29);
    source_fast = 1;
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);
    require(model.results.size() == 20, "four tile rows reported");
  endtask

  // a copy of the model fed with a stream alone
  function automatic sfd_channel_model dry_run(sfd_item_t items [$]);
    sfd_channel_model scratch;
    scratch = new();
    foreach (items[i]) scratch.beat(items[i].cfg, items[i].last, items[i].data);
    return scratch;
  endfunction

  function automatic int magnitude_rank(sfd_tile_result r, int rank);
    int values [$];
    foreach (r.residual[y, x]) values.push_back(r.residual[y][x] < 0 ? -r.residual[y][x] : r.residual[y][x]);
    values.rsort();
    return values[rank];
  endfunction

  function automatic int hits_above(sfd_tile_result r, int threshold);
    int count;
    count = 0;
    foreach (r.residual[y, x])
      if ((r.residual[y][x] < 0 ? -r.residual[y][x] : r.residual[y][x]) > threshold) count++;
    return count;
  endfunction

  // rows up to 12 and columns from 2 of the spectrum, folded
  function automatic bit in_band(int kr, int kc);
    int row_distance, column_distance;
    row_distance = (kr <= TILE / 2) ? kr : TILE - kr;
    column_distance = (kc <= TILE / 2) ? kc : TILE - kc;
    return row_distance <= 12 && column_distance >= 2;
  endfunction

  // Lines 80 to 151: every bin of the band at 18 sample units and no other
  // bin, except in row 5. Tiles (5,0) and (5,2) are driven to full scale
  // and zero by the sign of their pair weights under a band gain of 65535,
  // and tile (5,4) carries a strong bin (0,16).
  localparam int BAND_FIRST_LINE = 80;
  localparam int BAND_LINES = 72;
  localparam int OVERDRIVE_LINE = 120;

  function automatic sfd_pattern band_image();
    sfd_pattern image;
    sfd_plane_t gain;
    sfd_plane_t rising;
    sfd_plane_t falling;
    real down [TILE];
    real across [TILE];
    real lowest;

    image = new(0);
    for (int n = 0; n < plane_size; n++) begin
      down[n] = 0;
      across[n] = 0;
      for (int k = 0; k < plane_size; k++) begin
        if (in_band(k, 2)) down[n] += $cos(2.0 * 3.14159265358979 * k * n / TILE);
        if (in_band(0, k)) across[n] += $cos(2.0 * 3.14159265358979 * k * n / TILE);
      end
    end
    lowest = 0;
    for (int y = 0; y < plane_size; y++)
      for (int x = 0; x < plane_size; x++)
        if (down[y] * across[x] < lowest) lowest = down[y] * across[x];
    for (int line = BAND_FIRST_LINE; line < BAND_FIRST_LINE + BAND_LINES; line++)
      for (int x = 0; x < LINE_PIXELS; x++)
        image.fixed[line * LINE_PIXELS + x] = 4 * $rtoi(18.0 * (down[line % TILE] * across[x % TILE] - lowest) + 0.5);

    for (int kr = 0; kr < plane_size; kr++)
      for (int kc = 0; kc < plane_size; kc++)
        gain[kr][kc] = in_band(kr, kc) ? 65535.0 / 32768.0 : 1.0;
    pair_weights(gain, 16, 24, 8, rising);
    pair_weights(gain, 16, 8, 24, falling);
    for (int y = 0; y < plane_size; y++)
      for (int x = 0; x < plane_size; x++) begin
        image.fixed[(OVERDRIVE_LINE + y) * LINE_PIXELS + x] = (rising[y][x] > 0) ? 16'hFFFF : 16'h0;
        image.fixed[(OVERDRIVE_LINE + y) * LINE_PIXELS + 2 * WINDOW + x] = (falling[y][x] > 0) ? 16'hFFFF : 16'h0;
      end

    // full-scale and zero columns in turn for bin (0,16) of tile (5,4),
    // below the lines that tile (4,4) learns from
    for (int line = OVERDRIVE_LINE + 8; line < OVERDRIVE_LINE + TILE; line++)
      for (int x = 4 * WINDOW; x < LINE_PIXELS; x++)
        image.fixed[line * LINE_PIXELS + x] = (x % 2 == 0) ? 16'hFFFF : 16'h0;
    return image;
  endfunction

  // x'(16, first) - x'(16, second) of a row 5 tile under the model's gains
  function automatic real pair_swing(sfd_pattern image, int tile_x, int first, int second);
    sfd_plane_t gain;
    sfd_plane_t weight;
    real swing;
    model_gains(model, gain);
    pair_weights(gain, 16, first, second, weight);
    swing = 0;
    for (int y = 0; y < plane_size; y++)
      for (int x = 0; x < plane_size; x++)
        swing += weight[y][x] * (image.fixed[(OVERDRIVE_LINE + y) * LINE_PIXELS + tile_x + x] >> 2);
    return swing;
  endfunction

  // equality at every compare of the specification, and saturation
  task automatic test_limits();
    sfd_pattern pattern;
    sfd_item_t head [$];
    sfd_item_t row1 [$];
    sfd_item_t row2 [$];
    sfd_item_t writes1 [$];
    sfd_item_t writes2 [$];
    sfd_channel_model scratch;
    sfd_tile_result r;
    int peak_min, strongest, t0, t1, t2, t3, h0, h1, h3, thr_max;
    bit saturated, boundary;
    sfd_pattern image;
    real rising, falling;

    pattern = wafer_pattern(seed);
    pattern.add_blob(56, 0, 24, 128, 36000);
    pattern.add_blob(66, 40, 3, 3, -20000);
    stream.push_back(config_item(REG_CONTROL, 3));
    stream.push_back(config_item(REG_DIAG_SELECT, 5'b11111));
    stream.push_back(config_item(REG_LEARN_SHIFT, 2));
    pattern.restart();
    for (int l = 0; l < 24; l++) pattern.line_items(l, head);
    for (int l = 24; l < 48; l++) pattern.line_items(l, row1);
    for (int l = 48; l < 80; l++) pattern.line_items(l, row2);
    foreach (head[i]) stream.push_back(head[i]);

    // PEAK_MIN equal to the strongest average at the first tile of row 1
    scratch = dry_run({stream, row1, row2});
    for (int n = 0; n <= 5; n++) begin
      void'(scratch.tile_ready());
      r = scratch.compute_tile();
    end
    strongest = 0;
    foreach (scratch.tracker.average[a, h])
      if (scratch.tracker.average[a][h] > strongest) strongest = scratch.tracker.average[a][h];
    peak_min = strongest >> 12;
    writes1.push_back(config_item(REG_PEAK_MIN, peak_min));

    // thresholds equal to residual magnitudes, hit counts equal to the limits
    scratch = dry_run({stream, writes1, row1, row2});
    for (int n = 0; n <= 8; n++) begin
      void'(scratch.tile_ready());
      r = scratch.compute_tile();
    end
    t0 = magnitude_rank(scratch.results[5], 12);
    t1 = magnitude_rank(scratch.results[6], 3);
    t2 = magnitude_rank(scratch.results[7], 0);
    h0 = hits_above(scratch.results[5], t0);
    h1 = hits_above(scratch.results[6], t1);

    // THR_MAX one below twice the threshold of tile (1,3), whose hits pass HIT_HIGH
    t3 = magnitude_rank(scratch.results[8], h0 + 4);
    h3 = hits_above(scratch.results[8], t3);
    thr_max = 2 * t3 - 1;
    writes1.push_back(config_item(REG_THRESHOLD + 0, t0));
    writes1.push_back(config_item(REG_THRESHOLD + 1, t1));
    writes1.push_back(config_item(REG_THRESHOLD + 2, t2));
    writes1.push_back(config_item(REG_THRESHOLD + 3, t3));
    writes1.push_back(config_item(REG_THR_MAX, thr_max));
    writes1.push_back(config_item(REG_HIT_HIGH, h0));
    writes1.push_back(config_item(REG_HIT_LOW, h1));
    $display("limits: PEAK_MIN %0d, thresholds %0d %0d %0d %0d, HIT_HIGH %0d, HIT_LOW %0d, THR_MAX %0d",
             peak_min, t0, t1, t2, t3, h0, h1, thr_max);

    // gains above unity saturate the inverse transform
    writes2.push_back(config_item(REG_DC_GAIN, 65535));
    writes2.push_back(config_item(REG_NOTCH_GAIN, 65535));
    writes2.push_back(config_item(REG_NYQ_GAIN, 65535));
    writes2.push_back(config_item(REG_PEAK_MIN, 4));
    writes2.push_back(config_item(REG_HIT_HIGH, 1023));
    writes2.push_back(config_item(REG_HIT_LOW, 1023));

    foreach (writes1[i]) stream.push_back(writes1[i]);
    foreach (row1[i]) stream.push_back(row1[i]);
    foreach (writes2[i]) stream.push_back(writes2[i]);
    foreach (row2[i]) stream.push_back(row2[i]);

    // learn the band in row 4, hold it in row 5
    // With LEARN_SHIFT 0 each average is its last visit, so the mask after
    // tile (4,4) holds the band alone. That tile's columns 96 to 127 carry
    // the band pattern down to line 127.
    image = band_image();
    add_write(REG_LEARN_SHIFT, 0);
    add_write(REG_PEAK_RATIO, 0);
    add_write(REG_PEAK_MIN, 8);
    add_write(REG_DC_GAIN, 32768);
    add_write(REG_NYQ_GAIN, 32768);
    add_lines(image, BAND_FIRST_LINE, 32);
    add_write(REG_CONTROL, 2);
    add_lines(image, BAND_FIRST_LINE + 32, BAND_LINES - 32);

    source_fast = 1;
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);

    boundary = model.results.size() == 30 && model.results[5].hits == h0 && model.results[6].hits == h1
               && model.results[5].threshold_after == t0 && model.results[6].threshold_after == t1
               && model.results[7].hits == 0;
    require(boundary, "hit counts equal to HIT_HIGH and HIT_LOW, thresholds equal to residuals");
    require(h3 > h0 && model.results[8].hits == h3 && model.results[8].threshold_used == t3
            && model.results[8].threshold_after == thr_max,
            "a raised threshold of tile (1,3) limited to THR_MAX, one below its double");
    saturated = 0;
    foreach (model.results[n])
      if (model.results[n].row == 2)
        foreach (model.results[n].residual[y, x])
          if (model.results[n].residual[y][x] == 32767 || model.results[n].residual[y][x] == -32768) saturated = 1;
    require(saturated, "saturated residuals in row 2");

    // the span-2 difference of the inverse row frame is (x'(24) - x'(8)) / 2
    rising = pair_swing(image, 0, 24, 8);
    falling = pair_swing(image, 2 * WINDOW, 8, 24);
    $display("limits: row 5 swings %0.0f and %0.0f against a full scale of 65535", rising, falling);
    require(!model.results[25].learn && rising > 70000.0 && falling > 70000.0,
            "the span-2 butterfly of the inverse row frame saturates both ways in tiles (5,0) and (5,2)");

    // A gain of 65535 rounds differently from 65533 only above 16384 / 3.
    // The model's spectrum is that of its last tile, (5,4).
    require(model.tracker.gain[8][0] == 16'hFFFF && absolute(model.engine.spectrum_re[0][16]) > 16384 / 3,
            "bin (0,16) of tile (5,4) notched at 65535 and above 5461");
  endtask

  // one register with a value drawn over its range, upper bits set at random
  function automatic void add_random_write();
    int address;
    bit [31:0] value;
    address = $urandom_range(REG_DIAG_SELECT + 5);
    if (address > REG_DIAG_SELECT) address = REG_THRESHOLD + address - REG_DIAG_SELECT - 1;
    value = $urandom;
    case (address)
      REG_CONTROL:     value[0] = ($urandom_range(3) != 0);
      REG_LEARN_SHIFT: value[3:0] = $urandom_range(15);
      REG_PEAK_MIN:    value[15:0] = $urandom_range(600);
      REG_NOTCH_GAIN, REG_DC_GAIN, REG_NYQ_GAIN:
                       value[15:0] = $urandom_range(65535);
      REG_HIT_LOW:     value[9:0] = $urandom_range(8);
      REG_HIT_HIGH:    value[9:0] = $urandom_range(4, 80);
      REG_THR_MIN:     value[15:0] = $urandom_range(8, 300);
      REG_THR_MAX:     value[15:0] = $urandom_range(300, 20000);
      default:
        if (address >= REG_THRESHOLD) value[15:0] = $urandom_range(20, 3000);
    endcase
    add_write(address, value);
  endfunction

  task automatic test_random();
    sfd_pattern pattern;
    pattern = wafer_pattern(seed);
    pattern.add_wave($urandom_range(3000), $urandom_range(31), $urandom_range(31), $urandom_range(31));
    add_write(REG_HIT_LOW, 1);
    add_write(REG_CONTROL, 3);
    add_write(REG_DIAG_SELECT, $urandom_range(31));
    for (int l = 0; l < 80; l++) begin
      int writes;
      writes = $urandom_range(2);
      if (l % WINDOW == 0) writes += $urandom_range(2, 5);
      for (int k = 0; k < writes; k++) add_random_write();
      if ($urandom_range(9) == 0)
        add_line_with_write(pattern, l, $urandom_range(31), REG_THRESHOLD + $urandom_range(4), $urandom_range(60, 900));
      else
        add_lines(pattern, l, 1);
    end
    source_fast = (seed % 2 == 1);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    repeat (8 * PERIOD_CYCLES) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    wait_records(4 * PERIOD_CYCLES);
  endtask

  // ================================================================
  // Watchdog and main sequence
  // ================================================================

  longint watchdog_cycles = 200000;

  initial begin
    forever begin
      @(posedge clk_core);
      if (core_cycle > watchdog_cycles) begin
        $display("ERROR: watchdog expired after %0d clk_core cycles", core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    board = new(model);
    board.no_drops = !(test_name inside {"backpressure", "random", "capture"});
    power_up();

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "learn_hold":   test_learn_hold();
      "conjugate":    test_conjugate();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "pix_reset":    test_pix_reset();
      "capture":      test_capture();
      "config_full":  test_config_full();
      "limits":       test_limits();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase

    // nothing more may arrive
    repeat (PERIOD_CYCLES) @(posedge clk_core);
    if (board.pending_drops != 0) fail($sformatf("%0d dropped records never reported", board.pending_drops));

    errors += board.errors + model.errors;
    $display("SUMMARY test=%s seed=%0d cycles=%0d words=%0d compared=%0d dropped=%0d status_dropped=%0d tiles=%0d capture=%0d errors=%0d",
             test_name, seed, core_cycle, words_received, board.compared, board.dropped, board.status_dropped,
             board.status_seen, capture_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
