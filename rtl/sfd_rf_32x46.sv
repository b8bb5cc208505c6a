// ==================================================================
// sfd_rf_32x46.sv : registered wrapper of the 32x46 register file
// ==================================================================

module sfd_rf_32x46 (
  input  logic        clk,
`ifdef SFD_GATED_WRAPPERS
  input  logic        rst,
  input  logic        test_en,
`endif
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

`ifdef SFD_GATED_WRAPPERS
  // The request flops stay on the free clock so that each returns to 0
  // in the cycle after its request. The others load only with one.
  logic rd_port_clk;
  logic wr_port_clk;

  sfd_clock_gate u_rd_port_gate (
    .clk     (clk),
    .en      (rd_req | rst),
    .test_en (test_en),
    .gclk    (rd_port_clk)
  );

  sfd_clock_gate u_wr_port_gate (
    .clk     (clk),
    .en      (wr_req | rst),
    .test_en (test_en),
    .gclk    (wr_port_clk)
  );

  always_ff @(posedge clk) begin
    rd_req_q <= rd_req;
    wr_req_q <= wr_req;
  end

  always_ff @(posedge rd_port_clk)
    rd_addr_q <= rd_addr;

  always_ff @(posedge wr_port_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end
`else
  always_ff @(posedge clk) begin
    rd_req_q  <= rd_req;
    rd_addr_q <= rd_addr;
    wr_req_q  <= wr_req;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end
`endif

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

`ifdef SFD_GATED_WRAPPERS
  logic data_clk;

  sfd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_q | rst),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk)
    read_q <= rd_req_q;

  always_ff @(posedge data_clk)
    rd_data_q <= macro_rdata;
`else
  always_ff @(posedge clk) begin
    read_q <= rd_req_q;
    if (read_q)
      rd_data_q <= macro_rdata;
  end
`endif

  assign rd_data = rd_data_q;

endmodule
