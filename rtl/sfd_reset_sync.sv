// ==================================================================
// sfd_reset_sync.sv : reset request synchronizer
// ==================================================================

module sfd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_req
);

  // Plain flops without an asynchronous set, so the request needs a
  // running clock. rst_req rises at the second edge that samples rst_n_in
  // low and falls at the second edge that samples it high.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n_in;
    stage[1] <= stage[0];
  end

  assign rst_req = ~stage[1];

endmodule
