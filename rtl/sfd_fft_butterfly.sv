// ==================================================================
// sfd_fft_butterfly.sv : delay-feedback butterfly stage
// ==================================================================

module sfd_fft_butterfly #(
  parameter int W      = 16,
  parameter int SPAN   = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic                clk,
  input  logic                second_half,
  input  logic                rotate,
  input  logic                in_inverse,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_inverse,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  // ----------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------

  // Forward frames halve with rounding and inverse frames saturate. A
  // forward difference overflows only for MAX - MIN, and is clamped too.
  function automatic logic signed [W-1:0] scale(input logic signed [W+1:0] value, input logic forward);
    logic overflow;
    if (forward)
      overflow = value[W+1] != value[W];
    else
      overflow = value[W] != value[W-1];
    if (overflow)
      return value[W+1] ? MINIMUM : MAXIMUM;
    else if (forward)
      return value[W:1];
    else
      return value[W-1:0];
  endfunction

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    if (value == MINIMUM)
      return MAXIMUM;
    else
      return -value;
  endfunction

  // ----------------------------------------------------------------
  // Feedback delay line
  // ----------------------------------------------------------------

  // The feedback register is the first word of the loop, so the line
  // behind it is one word shorter than the span. Each word of the line
  // holds the complement of the word before it, so that a flip-flop's
  // inverted output drives the next one without an inverter.
  logic [2*W:0] feedback;
  logic [2*W:0] delayed;

  generate
    if (SPAN == 1) begin : g_single
      assign delayed = feedback;
    end else begin : g_line
      logic [2*W:0] line [SPAN-1];

      always_ff @(posedge clk) begin
        line[0] <= ~feedback;
        for (int i = 1; i < SPAN-1; i++)
          line[i] <= ~line[i-1];
      end

      if (SPAN % 2 == 0) begin : g_even
        assign delayed = ~line[SPAN-2];
      end else begin : g_odd
        assign delayed = line[SPAN-2];
      end
    end
  endgenerate

  logic                delayed_inverse;
  logic signed [W-1:0] delayed_re;
  logic signed [W-1:0] delayed_im;

  assign delayed_inverse = delayed[2*W];
  assign delayed_re      = delayed[2*W-1:W];
  assign delayed_im      = delayed[W-1:0];

  // ----------------------------------------------------------------
  // Sum and difference
  // ----------------------------------------------------------------

  logic                forward;
  logic signed [W+1:0] round_bit;
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic signed [W+1:0] difference_re;
  logic signed [W+1:0] difference_im;

  assign forward       = !in_inverse;
  assign round_bit     = {{(W+1){1'b0}}, forward};
  assign sum_re        = (W+2)'(delayed_re) + (W+2)'(in_re) + round_bit;
  assign sum_im        = (W+2)'(delayed_im) + (W+2)'(in_im) + round_bit;
  assign difference_re = (W+2)'(delayed_re) - (W+2)'(in_re) + round_bit;
  assign difference_im = (W+2)'(delayed_im) - (W+2)'(in_im) + round_bit;

  // ----------------------------------------------------------------
  // Rotation of the delayed output
  // ----------------------------------------------------------------

  // Forward frames turn by -j, (re, im) to (im, -re), and inverse
  // frames by +j, (re, im) to (-im, re). One negation serves both.
  logic signed [W-1:0] negated;
  logic signed [W-1:0] passed_re;
  logic signed [W-1:0] passed_im;

  assign negated = negate(delayed_inverse ? delayed_im : delayed_re);

  always_comb begin
    passed_re = delayed_re;
    passed_im = delayed_im;
    if (ROTATE && rotate) begin
      passed_re = delayed_inverse ? negated : delayed_im;
      passed_im = delayed_inverse ? delayed_re : negated;
    end
  end

  // ----------------------------------------------------------------
  // Output and feedback registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (second_half) begin
      feedback    <= {in_inverse, scale(difference_re, forward), scale(difference_im, forward)};
      out_inverse <= in_inverse;
      out_re      <= scale(sum_re, forward);
      out_im      <= scale(sum_im, forward);
    end else begin
      feedback    <= {in_inverse, in_re, in_im};
      out_inverse <= delayed_inverse;
      out_re      <= passed_re;
      out_im      <= passed_im;
    end
  end

endmodule
