// ==================================================================
// sfd_reset_ctrl.sv : reset requests and reset sequencing
// ==================================================================

module sfd_reset_ctrl (
  input  logic clk,
  input  logic clk_pix,
  input  logic rst_core_n,
  input  logic rst_pix_n,

  output logic pix_req_pix,
  output logic core_req_pix,
  output logic fifo_write_rst,

  output logic pix_req_core,
  output logic rst_core,
  output logic fifo_read_rst,
  output logic fifo_read_block,
  output logic port_hold
);

  // ----------------------------------------------------------------
  // Request synchronizers
  // ----------------------------------------------------------------

  logic core_req_core;

  sfd_reset_sync u_pix_sync_pix (
    .clk      (clk_pix),
    .rst_n_in (rst_pix_n),
    .rst_req  (pix_req_pix)
  );

  sfd_reset_sync u_core_sync_pix (
    .clk      (clk_pix),
    .rst_n_in (rst_core_n),
    .rst_req  (core_req_pix)
  );

  sfd_reset_sync u_core_sync_core (
    .clk      (clk),
    .rst_n_in (rst_core_n),
    .rst_req  (core_req_core)
  );

  sfd_reset_sync u_pix_sync_core (
    .clk      (clk),
    .rst_n_in (rst_pix_n),
    .rst_req  (pix_req_core)
  );

  // ----------------------------------------------------------------
  // Pixel clock side
  // ----------------------------------------------------------------

  // The port closes at the edge that sees a request, and the FIFO write
  // side is reset one edge later, so the beat taken at the closing edge
  // is discarded with the rest.
  always_ff @(posedge clk_pix) begin
    fifo_write_rst <= pix_req_pix | core_req_pix;
  end

  // ----------------------------------------------------------------
  // Core clock side
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_core      <= core_req_core;
    fifo_read_rst <= core_req_core | pix_req_core;
  end

  assign fifo_read_block = core_req_core | pix_req_core;

  // defect_valid falls at the edge that sees the request, one edge before
  // the queue is emptied, and stays low until the reset has ended.
  assign port_hold = core_req_core | rst_core;

endmodule
