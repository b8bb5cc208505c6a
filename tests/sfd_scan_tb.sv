// ==================================================================
// sfd_scan_tb.sv : shift test of the stitched scan chains
// ==================================================================

`timescale 1ns/1ps

module sfd_scan_tb;

  localparam int  CHAINS      = 16;
  localparam int  PIX_CHAIN   = 15;
  localparam real PERIOD_NS   = 10.0;
  localparam real PIX_OFFSET  = 2.5;
  localparam int  EXTRA_BITS  = 512;
  localparam int  LEAST_MATCH = 256;

  // ================================================================
  // Netlist in shift mode
  // ================================================================

  logic        clk_core = 0;
  logic        clk_pix = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  sfd_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_pix       (clk_pix),
    .rst_pix_n     (1'b1),
    .pixel_data    (64'd0),
    .pixel_cfg     (1'b0),
    .pixel_last    (1'b0),
    .pixel_valid   (1'b0),
    .pixel_ready   (),
    .defect_data   (),
    .defect_valid  (),
    .defect_ready  (1'b0),
    .cap_in_data   (256'd0),
    .cap_in_valid  (1'b0),
    .cap_out_data  (),
    .cap_out_valid (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(PIX_OFFSET);
    forever #(PERIOD_NS / 2) clk_pix = ~clk_pix;
  end

  // ================================================================
  // Chain list
  // ================================================================

  int          length [CHAINS];
  int          cycles = 0;
  bit          ready = 0;
  logic [31:0] state [CHAINS];

  initial begin
    string path;
    string line;
    int    file;
    int    chain;
    int    flops;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan check: no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan check: cannot read %s", path);
    foreach (length[chain_index])
      length[chain_index] = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d", chain, flops) == 2) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0)
          $fatal(1, "scan check: bad chain line in %s: %s", path, line);
        length[chain] = flops;
      end
    end
    $fclose(file);
    foreach (length[chain_index]) begin
      if (length[chain_index] == 0)
        $fatal(1, "scan check: chain %0d is missing from %s", chain_index, path);
      if (length[chain_index] + EXTRA_BITS > cycles)
        cycles = length[chain_index] + EXTRA_BITS;
      state[chain_index] = 32'h2545_f491 ^ (32'(chain_index + 1) * 32'h9e37_79b9);
    end
    ready = 1;
  end

  // ================================================================
  // Patterns
  // ================================================================

  // Each chain gets its own pseudo-random sequence, so that a pattern
  // that leaves by another chain's port is told apart.
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // At the falling edge before rising edge k+1, the output shows the bit
  // driven k edges earlier and the next bit goes in.
  task automatic step(int chain, int cycle);
    bit value;
    if (cycle > 0)
      seen[chain].push_back(scan_out[chain]);
    value = next_bit(chain);
    sent[chain].push_back(value);
    scan_in[chain] = value;
  endtask

  bit core_done = 0;
  bit pix_done = 0;

  initial begin : shift_core
    wait (ready);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != PIX_CHAIN)
          step(chain, cycle);
    end
    core_done = 1;
  end

  initial begin : shift_pix
    wait (ready);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk_pix);
      step(PIX_CHAIN, cycle);
    end
    pix_done = 1;
  end

  // ================================================================
  // Verdict
  // ================================================================

  // seen[c][k-1] holds the output at falling edge k, which must be the
  // bit sent at edge k - length. Each flop drives the next from QN, so a
  // chain of odd length inverts.
  function automatic int mismatches(int chain, int source, int latency, bit invert);
    int count = 0;
    for (int edge_index = latency; edge_index <= cycles; edge_index++)
      if (seen[chain][edge_index - 1] != (sent[source][edge_index - latency] ^ invert))
        count++;
    return count;
  endfunction

  // For a failing chain, the input, latency and polarity that explain
  // its output, if any
  function automatic string explain(int chain);
    string polarity;
    for (int source = 0; source < CHAINS; source++)
      for (int latency = 1; latency <= cycles - LEAST_MATCH; latency++)
        for (int invert = 0; invert < 2; invert++)
          if (mismatches(chain, source, latency, invert[0]) == 0) begin
            polarity = invert ? "inverted" : "not inverted";
            return $sformatf("its output is scan_in[%0d] after %0d edges, %s", source, latency, polarity);
          end
    return "its output follows no scan input";
  endfunction

  // Both values must occur in what went in and in what came out, so
  // that a stuck port is never taken for a match.
  function automatic bit varied(bit bits[$]);
    int ones = 0;
    foreach (bits[index])
      ones += bits[index];
    return ones > 0 && ones < bits.size();
  endfunction

  initial begin : verdict
    int    failed;
    int    flops;
    int    wrong;
    bit    invert;
    string clock;
    string polarity;

    wait (core_done && pix_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops    = length[chain];
      invert   = flops[0];
      clock    = chain == PIX_CHAIN ? "clk_pix" : "clk_core";
      polarity = invert ? "inverted" : "not inverted";
      wrong    = mismatches(chain, chain, flops, invert);
      if (seen[chain].size() != cycles || sent[chain].size() != cycles + 1) begin
        failed++;
        $display("MISS  chain %0d: %0d bits recorded of %0d", chain, seen[chain].size(), cycles);
      end else if (!varied(sent[chain]) || !varied(seen[chain])) begin
        failed++;
        $display("MISS  chain %0d: its pattern or its output is constant", chain);
      end else if (wrong == 0) begin
        $display("pass  chain %0d, %0d flops on %s: %0d bits out after %0d edges, %s", chain, flops,
                 clock, cycles - flops + 1, flops, polarity);
      end else begin
        failed++;
        $display("MISS  chain %0d, %0d flops on %s: %0d of %0d bits wrong, %s", chain, flops, clock,
                 wrong, cycles - flops + 1, explain(chain));
      end
    end
    if (failed)
      $fatal(1, "scan check: %0d of %0d chains fail", failed, CHAINS);
    $display("scan check: all %0d chains shift", CHAINS);
    $finish;
  end

  initial begin : watchdog
    #(1_000_000 * PERIOD_NS);
    $fatal(1, "scan check: watchdog");
  end

endmodule
