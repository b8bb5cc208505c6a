// ==================================================================
// sfd_fft32.sv : 32-point radix-2^2 delay-feedback transform
// ==================================================================

module sfd_fft32 #(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic                clk,
  input  logic                in_first,
  input  logic                in_inverse,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_first,
  output logic                out_inverse,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // ----------------------------------------------------------------
  // Pipeline offsets
  // ----------------------------------------------------------------

  // Cycles from the input ports to the input of each step. A butterfly
  // of span L delays the stream by L + 1 and each twiddle by 4.
  localparam int STAGE2_OFFSET  = 16 + 1;
  localparam int TWIDDLE_OFFSET = STAGE2_OFFSET + 8 + 1;
  localparam int STAGE3_OFFSET  = TWIDDLE_OFFSET + 4;
  localparam int STAGE4_OFFSET  = STAGE3_OFFSET + 4 + 1;
  localparam int ROTATOR_OFFSET = STAGE4_OFFSET + 2 + 1;
  localparam int STAGE5_OFFSET  = ROTATOR_OFFSET + 4;
  localparam int OUTPUT_OFFSET  = STAGE5_OFFSET + 1 + 1;

  generate
    if (OUTPUT_OFFSET != sfd_pkg::FFT_LATENCY) begin : g_latency_mismatch
      $error("sfd_fft32 latency %0d differs from FFT_LATENCY", OUTPUT_OFFSET);
    end
  endgenerate

  // ----------------------------------------------------------------
  // Position counter and step controls
  // ----------------------------------------------------------------

  // The inputs go straight into the first butterfly, so they must come
  // from registers. position holds the frame position that the next
  // input sample will have unless in_first restarts the count.
  logic [4:0] position;
  logic [4:0] current_position;
  logic [4:0] next_position;

  assign current_position = in_first ? 5'd0 : position;
  assign next_position    = current_position + 5'd1;

  always_ff @(posedge clk)
    position <= next_position;

  // Bit of the frame position at a step, taken a cycle ahead
  function automatic logic position_bit(input logic [4:0] value, input logic [4:0] offset, input int index);
    return |((value - offset) & (5'd1 << index));
  endfunction

  // The general twiddle reads its table a cycle ahead, so it is given
  // the exponent of the sample that reaches it in the next cycle.
  logic [4:0] twiddle_position;

  assign twiddle_position = next_position - 5'(TWIDDLE_OFFSET - 1);

  logic       stage1_second;
  logic       stage1_rotate;
  logic       stage2_second;
  logic [4:0] twiddle_exponent;
  logic       stage3_second;
  logic       stage3_rotate;
  logic       stage4_second;
  logic [1:0] rotator_eighth;
  logic       stage5_second;

  // A rotation applies to the delayed output of the span above it, at
  // positions with both that span bit and the next lower bit set.
  assign stage1_second = current_position[4];
  assign stage1_rotate = !current_position[4] && current_position[3];

  always_ff @(posedge clk) begin
    stage2_second    <= position_bit(next_position, 5'(STAGE2_OFFSET), 3);
    twiddle_exponent <= {2'd0, twiddle_position[2:0]} * {3'd0, twiddle_position[3], twiddle_position[4]};
    stage3_second    <= position_bit(next_position, 5'(STAGE3_OFFSET), 2);
    stage3_rotate    <= !position_bit(next_position, 5'(STAGE3_OFFSET), 2) && position_bit(next_position, 5'(STAGE3_OFFSET), 1);
    stage4_second    <= position_bit(next_position, 5'(STAGE4_OFFSET), 1);
    rotator_eighth   <= {position_bit(next_position, 5'(ROTATOR_OFFSET), 1), position_bit(next_position, 5'(ROTATOR_OFFSET), 2)}
                        & {2{position_bit(next_position, 5'(ROTATOR_OFFSET), 0)}};
    stage5_second    <= position_bit(next_position, 5'(STAGE5_OFFSET), 0);
    out_first        <= next_position == 5'(OUTPUT_OFFSET);
  end

  // ----------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------

  logic                stage1_inverse;
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;
  logic                stage2_inverse;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic                twiddle_inverse;
  logic signed [W-1:0] twiddle_re;
  logic signed [W-1:0] twiddle_im;
  logic                stage3_inverse;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic                stage4_inverse;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic                rotator_inverse;
  logic signed [W-1:0] rotator_re;
  logic signed [W-1:0] rotator_im;

  sfd_fft_butterfly #(.W(W), .SPAN(16), .ROTATE(1'b1)) u_stage1 (
    .clk         (clk),
    .second_half (stage1_second),
    .rotate      (stage1_rotate),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_inverse (stage1_inverse),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  sfd_fft_butterfly #(.W(W), .SPAN(8), .ROTATE(1'b0)) u_stage2 (
    .clk         (clk),
    .second_half (stage2_second),
    .rotate      (1'b0),
    .in_inverse  (stage1_inverse),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_inverse (stage2_inverse),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  sfd_fft_twiddle #(.W(W)) u_twiddle (
    .clk         (clk),
    .exponent    (twiddle_exponent),
    .in_inverse  (stage2_inverse),
    .in_re       (stage2_re),
    .in_im       (stage2_im),
    .out_inverse (twiddle_inverse),
    .out_re      (twiddle_re),
    .out_im      (twiddle_im)
  );

  sfd_fft_butterfly #(.W(W), .SPAN(4), .ROTATE(1'b1)) u_stage3 (
    .clk         (clk),
    .second_half (stage3_second),
    .rotate      (stage3_rotate),
    .in_inverse  (twiddle_inverse),
    .in_re       (twiddle_re),
    .in_im       (twiddle_im),
    .out_inverse (stage3_inverse),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  sfd_fft_butterfly #(.W(W), .SPAN(2), .ROTATE(1'b0)) u_stage4 (
    .clk         (clk),
    .second_half (stage4_second),
    .rotate      (1'b0),
    .in_inverse  (stage3_inverse),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_inverse (stage4_inverse),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  sfd_fft_rotator #(.W(W)) u_rotator (
    .clk         (clk),
    .eighth      (rotator_eighth),
    .in_inverse  (stage4_inverse),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .out_inverse (rotator_inverse),
    .out_re      (rotator_re),
    .out_im      (rotator_im)
  );

  sfd_fft_butterfly #(.W(W), .SPAN(1), .ROTATE(1'b0)) u_stage5 (
    .clk         (clk),
    .second_half (stage5_second),
    .rotate      (1'b0),
    .in_inverse  (rotator_inverse),
    .in_re       (rotator_re),
    .in_im       (rotator_im),
    .out_inverse (out_inverse),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
