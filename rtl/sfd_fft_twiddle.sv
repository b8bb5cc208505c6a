// ==================================================================
// sfd_fft_twiddle.sv : general twiddle multiplier, three cycles
// ==================================================================

module sfd_fft_twiddle #(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic [4:0]          exponent,
  input  logic                in_inverse,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_inverse,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int PRODUCT     = W + 16;
  localparam int ACCUMULATOR = W + 17;

  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  // ----------------------------------------------------------------
  // Coefficient table
  // ----------------------------------------------------------------

  // round(16384 cos(2 pi index / 32))
  function automatic logic signed [15:0] cosine(input logic [4:0] index);
    case (index)
      5'd0:    return  16'sd16384;
      5'd1:    return  16'sd16069;
      5'd2:    return  16'sd15137;
      5'd3:    return  16'sd13623;
      5'd4:    return  16'sd11585;
      5'd5:    return  16'sd9102;
      5'd6:    return  16'sd6270;
      5'd7:    return  16'sd3196;
      5'd8:    return  16'sd0;
      5'd9:    return -16'sd3196;
      5'd10:   return -16'sd6270;
      5'd11:   return -16'sd9102;
      5'd12:   return -16'sd11585;
      5'd13:   return -16'sd13623;
      5'd14:   return -16'sd15137;
      5'd15:   return -16'sd16069;
      5'd16:   return -16'sd16384;
      5'd17:   return -16'sd16069;
      5'd18:   return -16'sd15137;
      5'd19:   return -16'sd13623;
      5'd20:   return -16'sd11585;
      5'd21:   return -16'sd9102;
      5'd22:   return -16'sd6270;
      5'd23:   return -16'sd3196;
      5'd24:   return  16'sd0;
      5'd25:   return  16'sd3196;
      5'd26:   return  16'sd6270;
      5'd27:   return  16'sd9102;
      5'd28:   return  16'sd11585;
      5'd29:   return  16'sd13623;
      5'd30:   return  16'sd15137;
      default: return  16'sd16069;
    endcase
  endfunction

  function automatic logic signed [W-1:0] round_saturate(input logic signed [ACCUMULATOR-1:0] value);
    logic signed [ACCUMULATOR-1:0] shifted;
    shifted = value >>> 14;
    if (shifted > ACCUMULATOR'(MAXIMUM))
      return MAXIMUM;
    else if (shifted < ACCUMULATOR'(MINIMUM))
      return MINIMUM;
    else
      return shifted[W-1:0];
  endfunction

  // ----------------------------------------------------------------
  // Stage 1: coefficients and pre-addition
  // ----------------------------------------------------------------

  // An inverse frame uses the conjugate twiddle, which is the forward
  // entry at index -e. The sine is the cosine a quarter turn back.
  logic [4:0]         index;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;

  assign index        = in_inverse ? 5'd0 - exponent : exponent;
  assign table_cosine = cosine(index);
  assign table_sine   = -cosine(index - 5'd8);

  logic                inverse_1;
  logic signed [W:0]   sum_1;
  logic signed [W-1:0] re_1;
  logic signed [W-1:0] im_1;
  logic signed [15:0]  factor_sum_1;
  logic signed [15:0]  factor_re_1;
  logic signed [15:0]  factor_im_1;

  // re' = c (re + im) - im (c + s) and im' = c (re + im) + re (s - c)
  always_ff @(posedge clk) begin
    inverse_1    <= in_inverse;
    sum_1        <= (W+1)'(in_re) + (W+1)'(in_im);
    re_1         <= in_re;
    im_1         <= in_im;
    factor_sum_1 <= table_cosine;
    factor_re_1  <= table_sine - table_cosine;
    factor_im_1  <= table_cosine + table_sine;
  end

  // ----------------------------------------------------------------
  // Stage 2: products
  // ----------------------------------------------------------------

  logic                      inverse_2;
  logic signed [PRODUCT-1:0] common_2;
  logic signed [PRODUCT-1:0] re_product_2;
  logic signed [PRODUCT-1:0] im_product_2;

  always_ff @(posedge clk) begin
    inverse_2    <= inverse_1;
    common_2     <= sum_1 * factor_sum_1;
    re_product_2 <= re_1 * factor_re_1;
    im_product_2 <= im_1 * factor_im_1;
  end

  // ----------------------------------------------------------------
  // Stage 3: final sum, rounding and saturation
  // ----------------------------------------------------------------

  localparam logic signed [ACCUMULATOR-1:0] HALF = ACCUMULATOR'(8192);

  logic signed [ACCUMULATOR-1:0] real_sum;
  logic signed [ACCUMULATOR-1:0] imaginary_sum;

  assign real_sum      = ACCUMULATOR'(common_2) - ACCUMULATOR'(im_product_2) + HALF;
  assign imaginary_sum = ACCUMULATOR'(common_2) + ACCUMULATOR'(re_product_2) + HALF;

  always_ff @(posedge clk) begin
    out_inverse <= inverse_2;
    out_re      <= round_saturate(real_sum);
    out_im      <= round_saturate(imaginary_sum);
  end

endmodule
