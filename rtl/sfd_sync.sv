// ==================================================================
// sfd_sync.sv : flop chain synchronizer of one bit
// ==================================================================

module sfd_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  if (STAGES < 2) begin : g_stages_check
    $fatal(1, "sfd_sync needs at least two stages");
  end

  // stage[0] is the only flop whose input crosses from another domain
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < STAGES; index++)
      stage[index] <= stage[index - 1];
  end

  assign q = stage[STAGES - 1];

endmodule
