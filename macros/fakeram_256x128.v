// ==================================================================
// fakeram_256x128.v : model of the 256x128 single-port SRAM
// ==================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg     [127:0] memory [0:255];
  integer         index;

  // Write at the rising edge while ce_in and we_in are high. An unknown
  // enable or address on a possible write fills the array with X.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
      else
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {128{1'bx}};
    end
  end

  // Read at the rising edge while ce_in is high and we_in low. rd_out holds
  // between reads, and an unknown enable or address gives X data.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
        rd_out <= memory[addr_in];
      else
        rd_out <= {128{1'bx}};
    end
  end

endmodule
