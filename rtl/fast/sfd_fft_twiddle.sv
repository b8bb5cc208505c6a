// ==================================================================
// sfd_fft_twiddle.sv : general twiddle multiplier, four cycles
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
  // Coefficients
  // ----------------------------------------------------------------

  // The exponent arrives a cycle ahead of its sample, so the table is
  // read into registers that line up with the sample at the input. The
  // sine is the cosine a quarter turn on.
  logic signed [15:0] cosine_0;
  logic signed [15:0] sine_0;

  always_ff @(posedge clk) begin
    cosine_0 <= cosine(exponent);
    sine_0   <= cosine(exponent + 5'd8);
  end

  // ----------------------------------------------------------------
  // Stage 1: pre-addition
  // ----------------------------------------------------------------

  // An inverse frame uses the conjugate twiddle, with the sine negated.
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
    factor_sum_1 <= cosine_0;
    if (in_inverse) begin
      factor_re_1 <= -(sine_0 + cosine_0);
      factor_im_1 <= cosine_0 - sine_0;
    end else begin
      factor_re_1 <= sine_0 - cosine_0;
      factor_im_1 <= cosine_0 + sine_0;
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: partial products
  // ----------------------------------------------------------------

  // Each factor is split into four nibbles, the top one signed, so that
  // a product takes two cycles.
  localparam int PARTIAL = W + 5;

  logic                    inverse_2;
  logic [3:0][PARTIAL-1:0] common_part_2;
  logic [3:0][PARTIAL-1:0] re_part_2;
  logic [3:0][PARTIAL-1:0] im_part_2;

  always_ff @(posedge clk) begin
    inverse_2 <= inverse_1;
    for (int k = 0; k < 3; k++) begin
      common_part_2[k] <= PARTIAL'(sum_1 * $signed({1'b0, factor_sum_1[4*k +: 4]}));
      re_part_2[k]     <= PARTIAL'(re_1 * $signed({1'b0, factor_re_1[4*k +: 4]}));
      im_part_2[k]     <= PARTIAL'(im_1 * $signed({1'b0, factor_im_1[4*k +: 4]}));
    end
    common_part_2[3] <= PARTIAL'(sum_1 * $signed(factor_sum_1[15:12]));
    re_part_2[3]     <= PARTIAL'(re_1 * $signed(factor_re_1[15:12]));
    im_part_2[3]     <= PARTIAL'(im_1 * $signed(factor_im_1[15:12]));
  end

  // ----------------------------------------------------------------
  // Stage 3: products
  // ----------------------------------------------------------------

  function automatic logic signed [PRODUCT-1:0] product(input logic [3:0][PARTIAL-1:0] part);
    logic signed [PRODUCT-1:0] total;
    total = '0;
    for (int k = 0; k < 4; k++)
      total = total + (PRODUCT'($signed(part[k])) <<< (4 * k));
    return total;
  endfunction

  logic                      inverse_3;
  logic signed [PRODUCT-1:0] common_3;
  logic signed [PRODUCT-1:0] re_product_3;
  logic signed [PRODUCT-1:0] im_product_3;

  always_ff @(posedge clk) begin
    inverse_3    <= inverse_2;
    common_3     <= product(common_part_2);
    re_product_3 <= product(re_part_2);
    im_product_3 <= product(im_part_2);
  end

  // ----------------------------------------------------------------
  // Stage 4: final sum, rounding and saturation
  // ----------------------------------------------------------------

  localparam logic signed [ACCUMULATOR-1:0] HALF = ACCUMULATOR'(8192);

  logic signed [ACCUMULATOR-1:0] real_sum;
  logic signed [ACCUMULATOR-1:0] imaginary_sum;

  assign real_sum      = ACCUMULATOR'(common_3) - ACCUMULATOR'(im_product_3) + HALF;
  assign imaginary_sum = ACCUMULATOR'(common_3) + ACCUMULATOR'(re_product_3) + HALF;

  always_ff @(posedge clk) begin
    out_inverse <= inverse_3;
    out_re      <= round_saturate(real_sum);
    out_im      <= round_saturate(imaginary_sum);
  end

endmodule
