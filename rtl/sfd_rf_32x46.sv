// ==================================================================
// sfd_rf_32x46.sv : registered wrapper of the 32x46 register file
// ==================================================================

module sfd_rf_32x46 (
  input  logic        clk,
  input  logic        rd_req,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_req,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  // ----------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------

  logic        rd_req_q;
  logic [4:0]  rd_addr_q;
  logic        wr_req_q;
  logic [4:0]  wr_addr_q;
  logic [45:0] wr_data_q;

  always_ff @(posedge clk) begin
    rd_req_q  <= rd_req;
    rd_addr_q <= rd_addr;
    wr_req_q  <= wr_req;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  logic [45:0] macro_rdata;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_req_q),
    .wen_in    (wr_req_q),
    .raddr_in  (rd_addr_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------

  // No reset here. A reader takes rd_data only in the cycle its own read
  // returns, so a request left in flight by a reset does no harm.
  logic        read_q;
  logic [45:0] rd_data_q;

  always_ff @(posedge clk) begin
    read_q <= rd_req_q;
    if (read_q)
      rd_data_q <= macro_rdata;
  end

  assign rd_data = rd_data_q;

endmodule
