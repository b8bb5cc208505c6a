// ==================================================================
// sfd_rf_128x64.sv : registered wrapper of the 128x64 register file
// ==================================================================

module sfd_rf_128x64 (
  input  logic        clk,
  input  logic        rd_req,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_req,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // ----------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------

  logic        rd_req_q;
  logic [6:0]  rd_addr_q;
  logic        wr_req_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;

  always_ff @(posedge clk) begin
    rd_req_q  <= rd_req;
    rd_addr_q <= rd_addr;
    wr_req_q  <= wr_req;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_req_q),
    .wen_in    (wr_req_q),
    .raddr_in  (rd_addr_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  (wr_mask_q),
    .rdata_out (macro_rdata)
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------

  // No reset here. A reader takes rd_data only in the cycle its own read
  // returns, so a request left in flight by a reset does no harm.
  logic        read_q;
  logic [63:0] rd_data_q;

  always_ff @(posedge clk) begin
    read_q <= rd_req_q;
    if (read_q)
      rd_data_q <= macro_rdata;
  end

  assign rd_data = rd_data_q;

endmodule
