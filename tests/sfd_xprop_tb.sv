// ==================================================================
// sfd_xprop_tb.sv : unknown values at the outputs after power-up
// ==================================================================

`timescale 1ns/1ps

module sfd_xprop_tb;

  localparam real CORE_PERIOD   = 0.943;
  localparam real PIX_PERIOD    = 1.25;
  localparam int  RESET_CYCLES  = 40;
  localparam int  RUN_CYCLES    = 12000;
  localparam int  LINES         = 48;
  localparam int  BEATS         = 32;
  localparam int  LEAST_RECORDS = 100;

  // ================================================================
  // Design from power-up
  // ================================================================

  // Every register and memory of the design starts unknown. The capture
  // bus is left undriven until the resets are released.
  logic         clk_core = 0;
  logic         clk_pix = 0;
  logic         rst_core_n = 0;
  logic         rst_pix_n = 0;
  logic [63:0]  pixel_data = '0;
  logic         pixel_cfg = 0;
  logic         pixel_last = 0;
  logic         pixel_valid = 0;
  wire          pixel_ready;
  wire  [63:0]  defect_data;
  wire          defect_valid;
  logic         defect_ready = 0;
  logic [255:0] cap_in_data = 'x;
  logic         cap_in_valid = 'x;
  wire  [255:0] cap_out_data;
  wire          cap_out_valid;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  sfd_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .pixel_data    (pixel_data),
    .pixel_cfg     (pixel_cfg),
    .pixel_last    (pixel_last),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .defect_data   (defect_data),
    .defect_valid  (defect_valid),
    .defect_ready  (defect_ready),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #(PIX_PERIOD / 2) clk_pix = ~clk_pix;
  end

  // ================================================================
  // Resets
  // ================================================================

  bit released = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1;
    #2.9;
    rst_pix_n = 1;
    released = 1;
  end

  // ================================================================
  // Traffic after release
  // ================================================================

  int beats_sent = 0;

  task automatic send(logic [63:0] data, logic cfg, logic last);
    pixel_data  <= data;
    pixel_cfg   <= cfg;
    pixel_last  <= last;
    pixel_valid <= 1;
    do
      @(posedge clk_pix);
    while (pixel_ready !== 1'b1);
    pixel_valid <= 0;
    beats_sent++;
  endtask

  // Learning and residual readout of tile column 0, so that records
  // follow the first tile, then lines of random pixels at full speed
  initial begin : source
    wait (released);
    @(posedge clk_pix);
    send({32'h3, 24'h0, 8'h00}, 1, 0);
    send({32'h1, 24'h0, 8'h0b}, 1, 0);
    for (int line = 0; line < LINES; line++)
      for (int beat = 0; beat < BEATS; beat++)
        send({$urandom, $urandom}, 0, beat == BEATS - 1);
  end

  initial begin : receiver
    wait (released);
    forever begin
      @(posedge clk_core);
      defect_ready <= $urandom_range(0, 1);
    end
  end

  int capture_cycles = 0;

  initial begin : capture
    wait (released);
    forever begin
      @(negedge clk_core);
      cap_in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      cap_in_valid = $urandom_range(0, 1);
      @(posedge clk_core);
      capture_cycles++;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // Outputs are sampled at the falling edge of their clock, after the
  // rising edge has settled.
  int    unknown_count [string];
  real   first_unknown [string];
  int    core_samples = 0;
  int    pix_samples = 0;
  int    valid_samples = 0;
  int    transfers = 0;

  string checked [$] = '{"pixel_ready", "defect_valid", "defect_data", "scan_out", "cap_out_valid"};

  function automatic void unknown(string name);
    if (!(name inside {checked}))
      $fatal(1, "xprop check: %s is not a checked output", name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
  endfunction

  always @(negedge clk_pix) begin
    if (released) begin
      pix_samples++;
      if ($isunknown(pixel_ready))
        unknown("pixel_ready");
    end
  end

  always @(negedge clk_core) begin
    if (released) begin
      core_samples++;
      if ($isunknown(defect_valid))
        unknown("defect_valid");
      if (defect_valid === 1'b1) begin
        valid_samples++;
        if ($isunknown(defect_data))
          unknown("defect_data");
      end
      if ($isunknown(scan_out))
        unknown("scan_out");
      if (capture_cycles >= 2 && $isunknown(cap_out_valid))
        unknown("cap_out_valid");
    end
  end

  always @(posedge clk_core)
    if (defect_valid === 1'b1 && defect_ready === 1'b1)
      transfers++;

  // ================================================================
  // Verdict
  // ================================================================

  initial begin : verdict
    int misses;

    wait (released);
    repeat (RUN_CYCLES) @(posedge clk_core);
    misses = 0;

    foreach (checked[index]) begin
      if (unknown_count.exists(checked[index])) begin
        misses++;
        $display("MISS  %s unknown in %0d samples, first at %0.3f ns", checked[index],
                 unknown_count[checked[index]], first_unknown[checked[index]]);
      end else begin
        $display("pass  %s never unknown", checked[index]);
      end
    end

    // The run must have reached the cases it was written for
    if (beats_sent < LINES * BEATS / 2) begin
      misses++;
      $display("MISS  only %0d beats accepted", beats_sent);
    end
    if (valid_samples < LEAST_RECORDS || transfers < LEAST_RECORDS) begin
      misses++;
      $display("MISS  defect_valid high in %0d samples, %0d words taken, %0d needed", valid_samples,
               transfers, LEAST_RECORDS);
    end

    $display("info  %0d clk_core and %0d clk_pix samples after release, %0d beats accepted",
             core_samples, pix_samples, beats_sent);
    $display("info  defect_valid high in %0d samples, %0d words taken", valid_samples, transfers);
    if (misses) begin
      $display("xprop check: %0d misses", misses);
      $fatal(1, "xprop check failed");
    end
    $display("xprop check: no control output unknown after reset");
    $finish;
  end

endmodule
