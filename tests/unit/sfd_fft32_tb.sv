// ==================================================================
// sfd_fft32_tb.sv : transform core against its bit-exact reference
// ==================================================================

module sfd_fft32_tb #(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
);

  localparam int     LATENCY = sfd_pkg::FFT_LATENCY;
  localparam int     MAXIMUM = (1 << (W - 1)) - 1;
  localparam int     MINIMUM = -(1 << (W - 1));
  localparam longint UPPER   = longint'(MAXIMUM);
  localparam longint LOWER   = longint'(MINIMUM);
  localparam int     IDLE    = 45;
  localparam int     DRAIN   = 3 * 32;
  localparam real    TWO_PI  = 6.283185307179586;

  typedef int frame_t [32];

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic                clk;
  logic                in_first;
  logic                in_inverse;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic                out_first;
  logic                out_inverse;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  initial
    clk = 1'b0;

  always #5 clk = ~clk;

  sfd_fft32 #(.W(W)) u_dut (
    .clk         (clk),
    .in_first    (in_first),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_first   (out_first),
    .out_inverse (out_inverse),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  int cosine_table [32];
  int sine_table   [32];

  int butterfly_clamps;
  int forward_clamps;
  int rotation_clamps;
  int first_twiddle_clamps;
  int second_twiddle_clamps;

  function automatic int nearest(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    else
      return -$rtoi(-value + 0.5);
  endfunction

  function automatic int saturate(longint value, inout int clamps);
    if (value > UPPER) begin
      clamps++;
      return MAXIMUM;
    end
    if (value < LOWER) begin
      clamps++;
      return MINIMUM;
    end
    return int'(value);
  endfunction

  function automatic void butterfly(inout int a_re, inout int a_im, inout int b_re, inout int b_im,
                                    input bit inverse);
    longint sum_re;
    longint sum_im;
    longint difference_re;
    longint difference_im;
    sum_re        = longint'(a_re) + longint'(b_re);
    sum_im        = longint'(a_im) + longint'(b_im);
    difference_re = longint'(a_re) - longint'(b_re);
    difference_im = longint'(a_im) - longint'(b_im);
    if (inverse) begin
      a_re = saturate(sum_re, butterfly_clamps);
      a_im = saturate(sum_im, butterfly_clamps);
      b_re = saturate(difference_re, butterfly_clamps);
      b_im = saturate(difference_im, butterfly_clamps);
    end else begin
      a_re = saturate((sum_re + 1) >>> 1, forward_clamps);
      a_im = saturate((sum_im + 1) >>> 1, forward_clamps);
      b_re = saturate((difference_re + 1) >>> 1, forward_clamps);
      b_im = saturate((difference_im + 1) >>> 1, forward_clamps);
    end
  endfunction

  function automatic void rotate(inout int re, inout int im, input bit inverse);
    int old_re;
    old_re = re;
    if (inverse) begin
      re = saturate(-longint'(im), rotation_clamps);
      im = old_re;
    end else begin
      re = im;
      im = saturate(-longint'(old_re), rotation_clamps);
    end
  endfunction

  function automatic void twiddle(inout int re, inout int im, input int exponent, input bit inverse,
                                  inout int clamps);
    longint cosine;
    longint sine;
    longint product_re;
    longint product_im;
    cosine     = longint'(cosine_table[exponent]);
    sine       = inverse ? -longint'(sine_table[exponent]) : longint'(sine_table[exponent]);
    product_re = longint'(re) * cosine - longint'(im) * sine + 8192;
    product_im = longint'(re) * sine + longint'(im) * cosine + 8192;
    re         = saturate(product_re >>> 14, clamps);
    im         = saturate(product_im >>> 14, clamps);
  endfunction

  function automatic bit bit_of(int value, int index);
    return bit'((value >> index) & 1);
  endfunction

  // Output position t of the result holds bin bitrev5(t).
  function automatic frame_t transform(frame_t source_re, frame_t source_im, bit inverse, output frame_t result_im);
    frame_t a_re;
    frame_t a_im;
    a_re = source_re;
    a_im = source_im;

    for (int t = 0; t < 16; t++)
      butterfly(a_re[t], a_im[t], a_re[t + 16], a_im[t + 16], inverse);

    for (int t = 0; t < 32; t++) begin
      if (!bit_of(t, 3)) begin
        if (bit_of(t, 4))
          rotate(a_re[t + 8], a_im[t + 8], inverse);
        butterfly(a_re[t], a_im[t], a_re[t + 8], a_im[t + 8], inverse);
      end
    end

    for (int t = 0; t < 32; t++)
      twiddle(a_re[t], a_im[t], (t % 8) * (bit_of(t, 4) + 2 * bit_of(t, 3)), inverse, first_twiddle_clamps);

    for (int t = 0; t < 32; t++) begin
      if (!bit_of(t, 2))
        butterfly(a_re[t], a_im[t], a_re[t + 4], a_im[t + 4], inverse);
    end

    for (int t = 0; t < 32; t++) begin
      if (!bit_of(t, 1)) begin
        if (bit_of(t, 2))
          rotate(a_re[t + 2], a_im[t + 2], inverse);
        butterfly(a_re[t], a_im[t], a_re[t + 2], a_im[t + 2], inverse);
      end
    end

    for (int t = 0; t < 32; t++)
      twiddle(a_re[t], a_im[t], 4 * bit_of(t, 0) * (bit_of(t, 2) + 2 * bit_of(t, 1)), inverse, second_twiddle_clamps);

    for (int t = 0; t < 32; t += 2)
      butterfly(a_re[t], a_im[t], a_re[t + 1], a_im[t + 1], inverse);

    result_im = a_im;
    return a_re;
  endfunction

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  typedef enum int {
    UNIFORM,
    CORNERS,
    CONSTANT,
    IMPULSE,
    TONE,
    SMALL,
    REAL_ONLY,
    ALTERNATING,
    KIND_COUNT
  } kind_t;

  function automatic int random_value(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic int full_scale();
    return ($urandom_range(1) != 0) ? MAXIMUM : MINIMUM;
  endfunction

  function automatic void make_frame(kind_t kind, output frame_t frame_re, output frame_t frame_im);
    int  position;
    int  bin;
    real phase;
    int  constant_re;
    int  constant_im;
    position    = random_value(0, 31);
    bin         = random_value(0, 31);
    phase       = $itor($urandom_range(1000)) / 1000.0 * TWO_PI;
    constant_re = full_scale();
    constant_im = full_scale();
    for (int n = 0; n < 32; n++) begin
      case (kind)
        UNIFORM: begin
          frame_re[n] = random_value(MINIMUM, MAXIMUM);
          frame_im[n] = random_value(MINIMUM, MAXIMUM);
        end
        CORNERS: begin
          frame_re[n] = full_scale();
          frame_im[n] = full_scale();
        end
        CONSTANT: begin
          frame_re[n] = constant_re;
          frame_im[n] = constant_im;
        end
        IMPULSE: begin
          frame_re[n] = (n == position) ? constant_re : 0;
          frame_im[n] = (n == position) ? constant_im : 0;
        end
        TONE: begin
          frame_re[n] = nearest($itor(MAXIMUM) * $cos(TWO_PI * bin * n / 32.0 + phase));
          frame_im[n] = nearest($itor(MAXIMUM) * $sin(TWO_PI * bin * n / 32.0 + phase));
        end
        SMALL: begin
          frame_re[n] = random_value(-64, 64);
          frame_im[n] = random_value(-64, 64);
        end
        REAL_ONLY: begin
          frame_re[n] = random_value(0, MAXIMUM);
          frame_im[n] = 0;
        end
        default: begin
          frame_re[n] = (n % 2 == 0) ? MAXIMUM : MINIMUM;
          frame_im[n] = (n % 2 == 0) ? MINIMUM : MAXIMUM;
        end
      endcase
    end
  endfunction

  // ----------------------------------------------------------------
  // Expected outputs by input cycle
  // ----------------------------------------------------------------

  typedef struct {
    bit timed;
    bit checked;
    bit last;
    bit first;
    bit inverse;
    int frame;
    int re;
    int im;
  } expected_t;

  expected_t expected [$];

  int cycle;
  int frames_passed;
  int frames_failed;
  int framing_errors;
  int frame_errors;
  int frames_dropped;
  int errors_printed;

  task automatic report(string message);
    if (errors_printed < 10)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    errors_printed++;
  endtask

  // Works on the falling edge, so that sampling and driving never race
  // the rising edge. The result of the input driven in call n is
  // sampled LATENCY calls later.
  task automatic step(bit first, bit inverse, int re, int im, expected_t entry);
    expected_t due;
    @(negedge clk);
    if (cycle >= LATENCY) begin
      due = expected[cycle - LATENCY];
      if (due.timed && out_first !== due.first) begin
        framing_errors++;
        report($sformatf("out_first %b, expected %b", out_first, due.first));
      end
      if (due.checked) begin
        if (out_inverse !== due.inverse || int'(out_re) != due.re || int'(out_im) != due.im) begin
          frame_errors++;
          report($sformatf("frame %0d got inverse %b (%0d, %0d), expected inverse %b (%0d, %0d)",
                           due.frame, out_inverse, out_re, out_im, due.inverse, due.re, due.im));
        end
        if (due.last) begin
          if (frame_errors == 0)
            frames_passed++;
          else
            frames_failed++;
          frame_errors = 0;
        end
      end
    end
    in_first   = first;
    in_inverse = inverse;
    in_re      = W'(re);
    in_im      = W'(im);
    expected.push_back(entry);
    cycle++;
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  int frames;
  int alternating;

  initial begin
    frame_t    source_re;
    frame_t    source_im;
    frame_t    result_re;
    frame_t    result_im;
    bit        inverse;
    kind_t     kind;
    expected_t entry;

    if (!$value$plusargs("frames=%d", frames))
      frames = 3000;
    alternating = frames * 2 / 3;

    for (int e = 0; e < 32; e++) begin
      cosine_table[e] = nearest(16384.0 * $cos(TWO_PI * e / 32.0));
      sine_table[e]   = nearest(-16384.0 * $sin(TWO_PI * e / 32.0));
    end

    // Idle cycles with no frame start
    entry = '{timed: 1'b0, checked: 1'b0, last: 1'b0, first: 1'b0, inverse: 1'b0, frame: -1, re: 0, im: 0};
    for (int n = 0; n < IDLE; n++)
      step(1'b0, 1'($urandom_range(1)), random_value(MINIMUM, MAXIMUM), random_value(MINIMUM, MAXIMUM), entry);

    // Frames back to back, with one restart at a new frame phase. The
    // frame in flight at the restart is given up.
    for (int f = 0; f < frames; f++) begin
      if (f == frames / 2) begin
        for (int n = expected.size() - 32; n < expected.size(); n++) begin
          expected[n].timed   = 1'b0;
          expected[n].checked = 1'b0;
        end
        frames_dropped++;
        entry = '{timed: 1'b0, checked: 1'b0, last: 1'b0, first: 1'b0, inverse: 1'b0, frame: -1, re: 0, im: 0};
        repeat (random_value(11, 60))
          step(1'b0, 1'($urandom_range(1)), random_value(MINIMUM, MAXIMUM), random_value(MINIMUM, MAXIMUM), entry);
      end
      if (f < alternating)
        inverse = f[0];
      else
        inverse = 1'($urandom_range(1));
      kind = (f < 2 * KIND_COUNT) ? kind_t'(f / 2) : kind_t'($urandom_range(KIND_COUNT - 1));
      make_frame(kind, source_re, source_im);
      result_re = transform(source_re, source_im, inverse, result_im);
      for (int t = 0; t < 32; t++) begin
        entry = '{timed: 1'b1, checked: 1'b1, last: t == 31, first: t == 0, inverse: inverse, frame: f,
                  re: result_re[t], im: result_im[t]};
        step(t == 0, inverse, source_re[t], source_im[t], entry);
      end
    end

    // Garbage frames to drain the pipeline
    for (int n = 0; n < DRAIN; n++) begin
      entry = '{timed: 1'b1, checked: 1'b0, last: 1'b0, first: n % 32 == 0, inverse: 1'b0, frame: -1, re: 0, im: 0};
      step(n % 32 == 0, 1'($urandom_range(1)), random_value(MINIMUM, MAXIMUM), random_value(MINIMUM, MAXIMUM), entry);
    end

    $display("W %0d, latency %0d, %0d frames, %0d given up at the restart", W, LATENCY, frames, frames_dropped);
    $display("clamps: butterfly %0d, forward butterfly %0d, rotation %0d, first twiddle %0d, second twiddle %0d",
             butterfly_clamps, forward_clamps, rotation_clamps, first_twiddle_clamps, second_twiddle_clamps);
    $display("framing errors %0d", framing_errors);

    // Every clamp must have been reached, or full scale went untested.
    if (butterfly_clamps == 0 || forward_clamps == 0 || rotation_clamps == 0 || first_twiddle_clamps == 0
        || second_twiddle_clamps == 0) begin
      $display("a saturation case was never reached");
      frames_failed++;
    end
    if (framing_errors != 0 || frames_passed + frames_failed != frames - frames_dropped)
      frames_failed++;

    $display("%0d passed, %0d failed", frames_passed, frames_failed);
    if (frames_failed != 0)
      $error("transform core mismatches");
    $finish;
  end

endmodule
