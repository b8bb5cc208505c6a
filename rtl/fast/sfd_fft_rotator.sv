// ==================================================================
// sfd_fft_rotator.sv : eighth-turn twiddles, four cycles
// ==================================================================

// The second twiddle step only uses e = 0, 4, 8 and 12, selected by
// eighth = e / 4. Each output component is then +/- K x with x one of
// re, im, re + im or re - im, and K either 11585 or 2^14.
module sfd_fft_rotator #(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic [1:0]          eighth,
  input  logic                in_inverse,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_inverse,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int PRODUCT = W + 16;

  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  // ----------------------------------------------------------------
  // Stage 1: operand selection
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    SOURCE_RE,
    SOURCE_IM,
    SOURCE_SUM,
    SOURCE_DIFFERENCE
  } source_t;

  source_t source_re;
  source_t source_im;
  logic    negate_re;
  logic    negate_im;
  logic    diagonal;

  always_comb begin
    source_re = SOURCE_RE;
    source_im = SOURCE_IM;
    negate_re = 1'b0;
    negate_im = 1'b0;
    diagonal  = 1'b0;
    case ({in_inverse, eighth})
      3'b0_01: begin
        source_re = SOURCE_SUM;
        source_im = SOURCE_DIFFERENCE;
        negate_im = 1'b1;
        diagonal  = 1'b1;
      end
      3'b0_10: begin
        source_re = SOURCE_IM;
        source_im = SOURCE_RE;
        negate_im = 1'b1;
      end
      3'b0_11: begin
        source_re = SOURCE_DIFFERENCE;
        source_im = SOURCE_SUM;
        negate_re = 1'b1;
        negate_im = 1'b1;
        diagonal  = 1'b1;
      end
      3'b1_01: begin
        source_re = SOURCE_DIFFERENCE;
        source_im = SOURCE_SUM;
        diagonal  = 1'b1;
      end
      3'b1_10: begin
        source_re = SOURCE_IM;
        source_im = SOURCE_RE;
        negate_re = 1'b1;
      end
      3'b1_11: begin
        source_re = SOURCE_SUM;
        source_im = SOURCE_DIFFERENCE;
        negate_re = 1'b1;
        diagonal  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic signed [W:0] sum;
  logic signed [W:0] difference;

  assign sum        = (W+1)'(in_re) + (W+1)'(in_im);
  assign difference = (W+1)'(in_re) - (W+1)'(in_im);

  function automatic logic signed [W:0] pick(input source_t source,
                                             input logic signed [W:0] re,
                                             input logic signed [W:0] im,
                                             input logic signed [W:0] plus,
                                             input logic signed [W:0] minus);
    case (source)
      SOURCE_RE:  return re;
      SOURCE_IM:  return im;
      SOURCE_SUM: return plus;
      default:    return minus;
    endcase
  endfunction

  logic              inverse_1;
  logic signed [W:0] operand_re_1;
  logic signed [W:0] operand_im_1;
  logic              negate_re_1;
  logic              negate_im_1;
  logic              diagonal_1;

  always_ff @(posedge clk) begin
    inverse_1    <= in_inverse;
    operand_re_1 <= pick(source_re, (W+1)'(in_re), (W+1)'(in_im), sum, difference);
    operand_im_1 <= pick(source_im, (W+1)'(in_re), (W+1)'(in_im), sum, difference);
    negate_re_1  <= negate_re;
    negate_im_1  <= negate_im;
    diagonal_1   <= diagonal;
  end

  // ----------------------------------------------------------------
  // Stage 2: partial products
  // ----------------------------------------------------------------

  // K = 11585 is 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, taken in three
  // pairs with one partial product each, so that a product takes two
  // cycles. The shift by 14 takes the first partial alone.
  localparam logic signed [15:0] DIAGONAL_HIGH   = 16'sd10240;
  localparam logic signed [15:0] DIAGONAL_MIDDLE = 16'sd1280;
  localparam logic signed [15:0] DIAGONAL_LOW    = 16'sd65;

  logic                      inverse_2;
  logic signed [PRODUCT-1:0] high_re_2;
  logic signed [PRODUCT-1:0] middle_re_2;
  logic signed [PRODUCT-1:0] low_re_2;
  logic signed [PRODUCT-1:0] high_im_2;
  logic signed [PRODUCT-1:0] middle_im_2;
  logic signed [PRODUCT-1:0] low_im_2;
  logic                      negate_re_2;
  logic                      negate_im_2;

  always_ff @(posedge clk) begin
    inverse_2   <= inverse_1;
    negate_re_2 <= negate_re_1;
    negate_im_2 <= negate_im_1;
    if (diagonal_1) begin
      high_re_2   <= operand_re_1 * DIAGONAL_HIGH;
      middle_re_2 <= operand_re_1 * DIAGONAL_MIDDLE;
      low_re_2    <= operand_re_1 * DIAGONAL_LOW;
      high_im_2   <= operand_im_1 * DIAGONAL_HIGH;
      middle_im_2 <= operand_im_1 * DIAGONAL_MIDDLE;
      low_im_2    <= operand_im_1 * DIAGONAL_LOW;
    end else begin
      high_re_2   <= PRODUCT'(operand_re_1) <<< 14;
      middle_re_2 <= '0;
      low_re_2    <= '0;
      high_im_2   <= PRODUCT'(operand_im_1) <<< 14;
      middle_im_2 <= '0;
      low_im_2    <= '0;
    end
  end

  // ----------------------------------------------------------------
  // Stage 3: product
  // ----------------------------------------------------------------

  logic                      inverse_3;
  logic signed [PRODUCT-1:0] product_re_3;
  logic signed [PRODUCT-1:0] product_im_3;
  logic                      negate_re_3;
  logic                      negate_im_3;

  always_ff @(posedge clk) begin
    inverse_3    <= inverse_2;
    negate_re_3  <= negate_re_2;
    negate_im_3  <= negate_im_2;
    product_re_3 <= high_re_2 + middle_re_2 + low_re_2;
    product_im_3 <= high_im_2 + middle_im_2 + low_im_2;
  end

  // ----------------------------------------------------------------
  // Stage 4: sign, rounding and saturation
  // ----------------------------------------------------------------

  // -P + 8192 is formed as ~P + 8193, so the negation shares the
  // rounding adder.
  function automatic logic signed [W-1:0] round_saturate(input logic signed [PRODUCT-1:0] product,
                                                         input logic                      negative);
    logic signed [PRODUCT-1:0] rounded;
    logic signed [PRODUCT-1:0] shifted;
    if (negative)
      rounded = ~product + PRODUCT'(8193);
    else
      rounded = product + PRODUCT'(8192);
    shifted = rounded >>> 14;
    if (shifted > PRODUCT'(MAXIMUM))
      return MAXIMUM;
    else if (shifted < PRODUCT'(MINIMUM))
      return MINIMUM;
    else
      return shifted[W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    out_inverse <= inverse_3;
    out_re      <= round_saturate(product_re_3, negate_re_3);
    out_im      <= round_saturate(product_im_3, negate_im_3);
  end

endmodule
