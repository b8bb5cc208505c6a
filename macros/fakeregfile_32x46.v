// ==================================================================
// fakeregfile_32x46.v : model of the 32x46 two-port register file
// ==================================================================

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [4:0]  raddr_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  output reg  [45:0] rdata_out
);

  reg     [45:0] memory [0:31];
  integer        index;

  // Write at the rising edge of wclk while wen_in is high, bits where
  // wmask_in is 1. An unknown enable or address fills the array with X.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      else
        for (index = 0; index < 32; index = index + 1)
          memory[index] <= {46{1'bx}};
    end
  end

  // Read at the rising edge of rclk while ren_in is high. A read of the
  // word written at the same edge returns the old word. rdata_out holds
  // between reads, and an unknown enable or address gives X data.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
        rdata_out <= memory[raddr_in];
      else
        rdata_out <= {46{1'bx}};
    end
  end

endmodule
