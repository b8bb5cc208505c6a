// ==================================================================
// sfd_sram_256x128.sv : registered wrapper of the 256x128 SRAM
// ==================================================================

module sfd_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // ----------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------

  // The request flop stays on the free clock so that it returns to 0 in
  // the cycle after a request. The others load only with a request.
  logic         req_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         port_clk;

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

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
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

  // No reset here. The word holds until the next read of this macro
  // returns, because the strip buffer takes its upper half four cycles
  // later. A request left in flight by a reset does no harm.
  logic         read_q;
  logic [127:0] rdata_q;
  logic         data_clk;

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

  assign rdata = rdata_q;

endmodule
