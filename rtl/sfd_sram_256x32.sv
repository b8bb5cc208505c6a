// ==================================================================
// sfd_sram_256x32.sv : registered wrapper of the 256x32 SRAM
// ==================================================================

module sfd_sram_256x32 (
  input  logic        clk,
`ifdef SFD_GATED_WRAPPERS
  input  logic        rst,
  input  logic        test_en,
`endif
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // ----------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

`ifdef SFD_GATED_WRAPPERS
  // The request flop stays on the free clock so that it returns to 0 in
  // the cycle after a request. The others load only with a request.
  logic port_clk;

  sfd_clock_gate u_port_gate (
    .clk     (clk),
    .en      (req | rst),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk)
    req_q <= req;

  always_ff @(posedge port_clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end
`else
  always_ff @(posedge clk) begin
    req_q   <= req;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end
`endif

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  logic [31:0] macro_rdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------

  // No reset here. A reader takes rdata only in the cycle its own read
  // returns, so a request left in flight by a reset does no harm.
  logic        read_q;
  logic [31:0] rdata_q;

`ifdef SFD_GATED_WRAPPERS
  logic data_clk;

  sfd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_q | rst),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk)
    read_q <= req_q & ~we_q;

  always_ff @(posedge data_clk)
    rdata_q <= macro_rdata;
`else
  always_ff @(posedge clk) begin
    read_q <= req_q & ~we_q;
    if (read_q)
      rdata_q <= macro_rdata;
  end
`endif

  assign rdata = rdata_q;

endmodule
