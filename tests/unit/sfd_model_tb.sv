// ==================================================================
// sfd_model_tb.sv : standalone checks of the reference model
// ==================================================================

module sfd_model_tb;
  import sfd_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ================================================================
  // Transform against a floating-point DFT
  // ================================================================

  task automatic test_transform();
    sfd_transform transform;
    real in_re [32];
    real in_im [32];
    longint worst_forward;
    longint worst_round_trip;
    transform = new();
    worst_forward = 0;
    worst_round_trip = 0;

    for (int trial = 0; trial < 20; trial++) begin
      longint original [32];
      for (int t = 0; t < 32; t++) begin
        original[t] = $urandom_range(16383);
        in_re[t] = original[t];
        in_im[t] = 0;
        transform.re[t] = original[t];
        transform.im[t] = 0;
      end
      transform.run(0);
      for (int t = 0; t < 32; t++) begin
        int k;
        real sum_re, sum_im;
        longint error_re, error_im;
        k = bitrev5(t);
        sum_re = 0;
        sum_im = 0;
        for (int n = 0; n < 32; n++) begin
          sum_re += in_re[n] * $cos(2.0 * 3.14159265358979 * k * n / 32.0);
          sum_im -= in_re[n] * $sin(2.0 * 3.14159265358979 * k * n / 32.0);
        end
        error_re = absolute(transform.re[t] - longint'($rtoi(sum_re / 32.0 + (sum_re >= 0 ? 0.5 : -0.5))));
        error_im = absolute(transform.im[t] - longint'($rtoi(sum_im / 32.0 + (sum_im >= 0 ? 0.5 : -0.5))));
        if (error_re > worst_forward) worst_forward = error_re;
        if (error_im > worst_forward) worst_forward = error_im;
      end

      // inverse in natural bin order gives 32 times the input less rounding
      begin
        longint spectrum_re [32];
        longint spectrum_im [32];
        for (int t = 0; t < 32; t++) begin
          spectrum_re[bitrev5(t)] = transform.re[t];
          spectrum_im[bitrev5(t)] = transform.im[t];
        end
        for (int t = 0; t < 32; t++) begin
          transform.re[t] = spectrum_re[t] >>> 0;
          transform.im[t] = spectrum_im[t];
        end
        transform.run(1);
        for (int t = 0; t < 32; t++) begin
          longint error;
          error = absolute(transform.re[t] - original[bitrev5(t)]);
          if (error > worst_round_trip) worst_round_trip = error;
        end
      end
    end
    $display("transform: worst forward error %0d, worst round trip error %0d", worst_forward, worst_round_trip);
    check(worst_forward <= 3, "forward transform matches the DFT divided by 32");
    check(worst_round_trip <= 40, "inverse of the forward transform returns the input");
  endtask

  // Golden vector from a separate rendering of the transform steps
  task automatic test_transform_vector();
    sfd_transform transform;
    longint forward_re [32] = '{
        7851,    690,     71,     71,    224,   -782,   -781,    224,
       -1262,    -90,    339,   -307,   -307,    339,    -90,  -1262,
       -2197,    112,    420,    212,     30,   -189,   -548,   -297,
        -296,   -548,   -189,     29,    213,    421,    113,  -2197};
    longint forward_im [32] = '{
           0,      0,   -283,    284,   -234,   -332,    333,    235,
          11,    544,    365,     -6,      7,   -364,   -544,    -11,
        1794,    383,    249,    133,    137,   -723,   -366,    222,
        -220,    367,    724,   -136,   -133,   -249,   -383,  -1792};
    longint inverse_re [32] = '{
       -6692,  32767,  24151,  31121, -16378,  32767,  30264,  31368,
       22468,  32767,  32767,  11173,    313,  32767,  32767,  30176,
       21270,  32767,  26985,  32767,  21795,  31371,  24638,  31240,
       28511,  32767,  18815,  24521,  22614,  32767,  29176,  30882};
    longint inverse_im [32] = '{
          60,  14510,  30695, -18025,  32767,   3375,  10033, -19211,
       -5286,   5918,  32767,  -8181,  31162, -11750,  21777, -10873,
      -24840, -11984, -12196, -27588,   -132, -22018,  -6082, -21016,
      -24668,    722,  32767, -18487,   3490,  -8056,   8935, -13973};
    bit forward_ok;
    bit inverse_ok;
    transform = new();
    for (int t = 0; t < 32; t++) begin
      transform.re[t] = (t * 523 + (t * t * 37) % 4001) % 16384;
      transform.im[t] = 0;
    end
    transform.run(0);
    forward_ok = 1;
    for (int t = 0; t < 32; t++)
      if (transform.re[t] != forward_re[t] || transform.im[t] != forward_im[t]) forward_ok = 0;
    for (int t = 0; t < 32; t++) begin
      transform.re[t] = 7 * forward_re[t];
      transform.im[t] = 5 * forward_im[t];
    end
    transform.run(1);
    inverse_ok = 1;
    for (int t = 0; t < 32; t++)
      if (transform.re[t] != inverse_re[t] || transform.im[t] != inverse_im[t]) inverse_ok = 0;
    check(forward_ok, "forward frame matches the golden vector bit for bit");
    check(inverse_ok, "inverse frame with saturation matches the golden vector bit for bit");
  endtask

  // ================================================================
  // Constant tile and single sinusoid
  // ================================================================

  task automatic test_constant_tile();
    sfd_tile_engine engine;
    sfd_settings settings;
    sfd_tracker tracker;
    bit [15:0] pixels [32][32];
    bit only_dc;
    bit zero_residual;
    engine = new();
    settings = new();
    tracker = new();
    foreach (pixels[y, x]) pixels[y][x] = 16'd20000;
    engine.process(pixels, settings, tracker, 0);
    only_dc = (engine.spectrum_re[0][0] == 5000) && (engine.spectrum_im[0][0] == 0);
    foreach (engine.spectrum_re[kr, kc])
      if (!(kr == 0 && kc == 0) && (engine.spectrum_re[kr][kc] != 0 || engine.spectrum_im[kr][kc] != 0))
        only_dc = 0;
    zero_residual = 1;
    foreach (engine.res[y, x]) if (engine.res[y][x] != 0) zero_residual = 0;
    check(only_dc, "constant tile gives DC only");
    check(zero_residual, "constant tile gives a zero residual with DC_GAIN 0");
  endtask

  task automatic test_sinusoid();
    sfd_tile_engine engine;
    sfd_settings settings;
    sfd_tracker tracker;
    bit [15:0] pixels [32][32];
    longint largest_other;
    longint peak;
    engine = new();
    settings = new();
    tracker = new();
    foreach (pixels[y, x])
      pixels[y][x] = 16'(20000 + $rtoi(8000.0 * $cos(2.0 * 3.14159265358979 * (3 * x + 5 * y) / 32.0)));
    engine.process(pixels, settings, tracker, 1);
    peak = sfd_tracker::magnitude(engine.spectrum_re[5][3], engine.spectrum_im[5][3]);
    largest_other = 0;
    foreach (engine.spectrum_re[kr, kc])
      if (!(kr == 0 && kc == 0) && !(kr == 5 && kc == 3) && !(kr == 27 && kc == 29)) begin
        longint m;
        m = sfd_tracker::magnitude(engine.spectrum_re[kr][kc], engine.spectrum_im[kr][kc]);
        if (m > largest_other) largest_other = m;
      end
    $display("sinusoid: bin (5,3) magnitude %0d, largest other %0d", peak, largest_other);
    check(peak >= 990 && peak <= 1010 && largest_other <= 4, "single sinusoid gives its bin");
    check(tracker.is_notched(5, 3) && tracker.is_notched(27, 29),
          "learned sinusoid bin is notched after one tile");
  endtask

  // ================================================================
  // Tracker update and bin map
  // ================================================================

  task automatic test_tracker();
    sfd_tracker tracker;
    int address, half, field;
    bit map_ok;
    int uses [256][2];
    tracker = new();
    tracker.average[4][0] = 1000 * 4096;
    tracker.update(4, 0, 1160, 4);
    tracker.update(4, 0, 1160, 4);
    $display("tracker: average %0d (%0d units)", tracker.average[4][0], tracker.average[4][0] >> 12);
    check((tracker.average[4][0] >> 12) == 1019, "average 1000, two visits of 1160, shift 4 gives 1019");

    // every field is visited twice except (0,16) and (16,0)
    foreach (uses[a, h]) uses[a][h] = 0;
    map_ok = 1;
    for (int kc = 0; kc < 32; kc++)
      for (int kr = 0; kr < 32; kr++) begin
        field = sfd_tracker::locate(kr, kc, address, half);
        if (field == FIELD_TRACKED) uses[address][half]++;
      end
    foreach (uses[a, h]) begin
      int expected;
      expected = ((a == 0 || a == 8) && h == 0) ? 1 : 2;
      if (uses[a][h] != expected) map_ok = 0;
    end
    check(map_ok, "bin map covers 512 fields with the stated visit counts");

    // two bins of positions 2m and 2m+1 of a frame share one word
    map_ok = 1;
    for (int kc = 0; kc < 32; kc++)
      for (int m = 0; m < 16; m++) begin
        int address_even, address_odd, field_even, field_odd;
        field_even = sfd_tracker::locate(bitrev5(2 * m), kc, address_even, half);
        field_odd = sfd_tracker::locate(bitrev5(2 * m + 1), kc, address_odd, half);
        if (field_even == FIELD_TRACKED && field_odd == FIELD_TRACKED && address_even != address_odd)
          map_ok = 0;
      end
    check(map_ok, "positions 2m and 2m+1 share a word");
  endtask

  // Column 0 holds (4,0) and (28,0) three positions apart, one field
  task automatic test_conjugate_column();
    sfd_tile_engine engine;
    sfd_settings settings;
    sfd_tracker tracker;
    bit [15:0] pixels [32][32];
    longint m4, m28;
    bit [31:0] expected;
    int address, half;
    engine = new();
    settings = new();
    tracker = new();
    foreach (pixels[y, x])
      pixels[y][x] = 16'(20000 + $rtoi(6000.0 * $cos(2.0 * 3.14159265358979 * (4 * y + 1) / 32.0)));
    engine.process(pixels, settings, tracker, 1);
    m4 = sfd_tracker::magnitude(engine.spectrum_re[4][0], engine.spectrum_im[4][0]);
    m28 = sfd_tracker::magnitude(engine.spectrum_re[28][0], engine.spectrum_im[28][0]);
    expected = 0;
    expected = expected + ((4096 * m4 - longint'(expected)) >>> 4);
    expected = expected + ((4096 * m28 - longint'(expected)) >>> 4);
    void'(sfd_tracker::locate(28, 0, address, half));
    $display("conjugate: (4,0) %0d (28,0) %0d average %0d", m4, m28, tracker.average[address][half]);
    check(address == 4 && half == 0 && tracker.average[4][0] == expected,
          "conjugate visits in column 0 update one field in turn");
    check(tracker.is_notched(4, 0) && tracker.is_notched(28, 0),
          "column 0 diffraction order is notched");
  endtask

  // ================================================================
  // Clustering
  // ================================================================

  function automatic void clear(ref longint res [24][24]);
    foreach (res[y, x]) res[y][x] = 0;
  endfunction

  task automatic test_clustering();
    sfd_detector detector;
    sfd_settings settings;
    longint res [24][24];
    detector = new();
    settings = new();

    // two blobs joined by a U
    clear(res);
    res[2][2] = 300;
    res[3][2] = 300;
    res[2][6] = -400;
    res[3][6] = 300;
    res[4][3] = 300;
    res[4][4] = 300;
    res[4][5] = 300;
    detector.run(res, 1, 3, settings, 0, 0);
    foreach (detector.defects[i]) $display("  %s", describe(detector.defects[i]));
    check(detector.defects.size() == 1 && detector.defects[0][45:41] == 2 && detector.defects[0][40:36] == 6
          && detector.defects[0][35:31] == 2 && detector.defects[0][30:26] == 4
          && detector.defects[0][25:16] == 7 && detector.defects[0][15:0] == 400,
          "two blobs joined by a U give one record");

    // diagonal touch, both directions
    clear(res);
    res[10][10] = 500;
    res[11][11] = 500;
    res[10][20] = 500;
    res[11][19] = 500;
    detector.run(res, 0, 0, settings, 0, 0);
    check(detector.defects.size() == 2 && detector.defects[0][25:16] == 2 && detector.defects[1][25:16] == 2,
          "diagonal neighbours join");

    // threshold is strict
    clear(res);
    res[0][0] = 256;
    res[0][5] = -257;
    detector.run(res, 0, 0, settings, 0, 0);
    check(detector.hits == 1 && detector.defects.size() == 1 && detector.defects[0][45:41] == 5,
          "a hit needs |res| above the threshold");

    // 17 separate clusters: the last hit finds no label
    clear(res);
    for (int k = 0; k < 17; k++) res[2 * (k / 8)][3 * (k % 8)] = 1000 + k;
    detector.run(res, 2, 0, settings, 0, 0);
    check(detector.defects.size() == 16 && detector.overflow && detector.hits == 17,
          "17 clusters overflow the table and still count the hit");
    check(detector.defects[15][15:0] == 1015 && detector.defects[0][15:0] == 1000,
          "records leave in label order");

    // a hit below an unlabelled hit starts nothing from it
    res[5][0] = 2000;
    detector.run(res, 2, 0, settings, 0, 0);
    check(detector.defects.size() == 16 && detector.hits == 18, "an unlabelled hit is not a neighbour");

    // stepping: 70 hits against HIT_HIGH 64 doubles
    clear(res);
    for (int k = 0; k < 70; k++) res[k / 24][k % 24] = 600;
    detector.reset();
    detector.run(res, 4, 0, settings, 0, 0);
    check(detector.threshold_after == 512 && detector.stepped[4] == 512, "hits above HIT_HIGH double the threshold");
    detector.run(res, 4, 0, settings, 1, 100);
    check(detector.threshold_used == 100 && detector.threshold_after == 200, "stepping continues from a written value");
  endtask

  // ================================================================
  // Write tagging
  // ================================================================

  task automatic send_line(sfd_channel_model model, int beats, int first = 0);
    for (int b = first; b < first + beats; b++)
      model.beat(0, b == 31, 64'h0);
  endtask

  task automatic send_write(sfd_channel_model model, int address, int value);
    model.beat(1, 0, {32'(value), 24'h0, 8'(address)});
  endtask

  task automatic test_tagging();
    sfd_channel_model model;
    sfd_swath swath;
    model = new();
    send_write(model, REG_DC_GAIN, 1);
    for (int l = 0; l < 5; l++) send_line(model, 32);
    send_line(model, 10);
    send_write(model, REG_DC_GAIN, 2);
    send_line(model, 22, 10);
    for (int l = 6; l < 24; l++) send_line(model, 32);
    send_write(model, REG_DC_GAIN, 3);
    send_line(model, 1);
    send_write(model, REG_DC_GAIN, 4);
    send_line(model, 31, 1);
    swath = model.swaths[0];
    $display("tags: %0d %0d %0d %0d", swath.writes[0].tag, swath.writes[1].tag, swath.writes[2].tag, swath.writes[3].tag);
    check(model.errors == 0 && swath.writes[0].tag == 0 && swath.writes[1].tag == 1 && swath.writes[2].tag == 1 && swath.writes[3].tag == 2,
          "writes are tagged with the first row whose first line follows them");
  endtask

  // ================================================================
  // Queue rows across a pixel reset
  // ================================================================

  task automatic test_swath_end();
    sfd_channel_model model;
    sfd_tile_result result;
    int tiles;
    model = new();
    for (int l = 0; l < 60; l++) send_line(model, 32);
    send_write(model, REG_THRESHOLD + 2, 999);
    send_line(model, 7);
    check(model.mid_line, "a part line sets the mid-line flag");
    model.reset_assert(0);
    model.reset_release();
    tiles = 0;
    while (model.tile_ready()) begin
      result = model.compute_tile();
      tiles++;
    end
    check(tiles == 10 && result.row == 1 && result.col == 4, "a pixel reset ends the swath after its complete rows");
    send_line(model, 32);
    check(model.mid_line == 0 && model.swaths[1].pixel.size() == 128, "the new swath starts at line 0");
    for (int l = 1; l < 32; l++) send_line(model, 32);
    void'(model.tile_ready());
    result = model.compute_tile();
    check(result.row == 0 && result.swath == 1 && model.active.threshold(2) == 256,
          "a pending write is discarded by a pixel reset");
  endtask

  initial begin
    test_transform();
    test_transform_vector();
    test_constant_tile();
    test_sinusoid();
    test_tracker();
    test_conjugate_column();
    test_clustering();
    test_tagging();
    test_swath_end();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
