// ==================================================================
// sfd_capture_pipe.sv : two register stages of the capture bus
// ==================================================================

module sfd_capture_pipe (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // No reset and no enable. The top relies on a fixed two-cycle latency
  // in every cycle, a core reset included.
  logic [255:0] stage1_data;
  logic         stage1_valid;
  logic [255:0] stage2_data;
  logic         stage2_valid;

  always_ff @(posedge clk) begin
    stage1_data  <= in_data;
    stage1_valid <= in_valid;
    stage2_data  <= stage1_data;
    stage2_valid <= stage1_valid;
  end

  assign out_data  = stage2_data;
  assign out_valid = stage2_valid;

endmodule
