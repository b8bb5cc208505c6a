// ==================================================================
// sfd_memories_tb.sv : memory wrappers against their timing contract
// ==================================================================

module sfd_memories_tb;

  localparam int LATENCY = 3;

  // ----------------------------------------------------------------
  // Reference memory
  // ----------------------------------------------------------------

  // Holds the words that the bench has written and the read data due in
  // later cycles. A read of a word never written gives no check until
  // the next read of a known word returns.
  class memory_model #(int DATA_BITS = 64);
    typedef logic [DATA_BITS-1:0] word_t;

    string name;
    word_t contents [int];
    int    due_cycle [$];
    word_t due_data [$];
    bit    due_known [$];
    word_t expected;
    bit    expected_known;
    int    passed;
    int    failed;

    function new(string label);
      name = label;
    endfunction

    function void read(int cycle, int address);
      due_cycle.push_back(cycle + LATENCY);
      due_known.push_back(contents.exists(address));
      due_data.push_back(contents.exists(address) ? contents[address] : '0);
    endfunction

    function void write(int address, word_t data, word_t mask);
      if (contents.exists(address))
        contents[address] = (contents[address] & ~mask) | (data & mask);
      else if (mask == '1)
        contents[address] = data;
    endfunction

    // Every cycle from the return of a read to the return of the next
    // one, the output must show the returned word.
    function void check(int cycle, word_t observed);
      while (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
        void'(due_cycle.pop_front());
        expected       = due_data.pop_front();
        expected_known = due_known.pop_front();
      end
      if (!expected_known)
        return;
      if (observed === expected) begin
        passed++;
      end
      else begin
        failed++;
        if (failed <= 10)
          $display("MISMATCH %s cycle %0d: read data %h, expected %h", name, cycle, observed, expected);
      end
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Devices under test
  // ----------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic        ram64_req;
  logic        ram64_we;
  logic [7:0]  ram64_addr;
  logic [63:0] ram64_wdata;
  logic [63:0] ram64_rdata;

  logic        ram32_req;
  logic        ram32_we;
  logic [7:0]  ram32_addr;
  logic [31:0] ram32_wdata;
  logic [31:0] ram32_rdata;

  logic        rf64_rd_req;
  logic [6:0]  rf64_rd_addr;
  logic [63:0] rf64_rd_data;
  logic        rf64_wr_req;
  logic [6:0]  rf64_wr_addr;
  logic [63:0] rf64_wr_data;
  logic [63:0] rf64_wr_mask;

  logic        rf46_rd_req;
  logic [4:0]  rf46_rd_addr;
  logic [45:0] rf46_rd_data;
  logic        rf46_wr_req;
  logic [4:0]  rf46_wr_addr;
  logic [45:0] rf46_wr_data;

  sfd_sram_256x64 u_ram64 (
    .clk   (clk),
    .req   (ram64_req),
    .we    (ram64_we),
    .addr  (ram64_addr),
    .wdata (ram64_wdata),
    .rdata (ram64_rdata)
  );

  sfd_sram_256x32 u_ram32 (
    .clk   (clk),
    .req   (ram32_req),
    .we    (ram32_we),
    .addr  (ram32_addr),
    .wdata (ram32_wdata),
    .rdata (ram32_rdata)
  );

  sfd_rf_128x64 u_rf64 (
    .clk     (clk),
    .rd_req  (rf64_rd_req),
    .rd_addr (rf64_rd_addr),
    .rd_data (rf64_rd_data),
    .wr_req  (rf64_wr_req),
    .wr_addr (rf64_wr_addr),
    .wr_data (rf64_wr_data),
    .wr_mask (rf64_wr_mask)
  );

  sfd_rf_32x46 u_rf46 (
    .clk     (clk),
    .rd_req  (rf46_rd_req),
    .rd_addr (rf46_rd_addr),
    .rd_data (rf46_rd_data),
    .wr_req  (rf46_wr_req),
    .wr_addr (rf46_wr_addr),
    .wr_data (rf46_wr_data)
  );

  // ----------------------------------------------------------------
  // Request generation
  // ----------------------------------------------------------------

  memory_model #(64) ram64_model = new("sfd_sram_256x64");
  memory_model #(32) ram32_model = new("sfd_sram_256x32");
  memory_model #(64) rf64_model  = new("sfd_rf_128x64");
  memory_model #(46) rf46_model  = new("sfd_rf_32x46");

  int cycle;
  int same_cycle_hits;
  int next_cycle_hits;
  int rf64_last_write;
  int rf46_last_write;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0:       return '1;
      1:       return random_word();
      2:       return {32'h0, 32'hffff_ffff};
      default: return {32'hffff_ffff, 32'h0};
    endcase
  endfunction

  // Read address of a register file: often the word written in this
  // cycle or in the last one, to meet both sides of the contract.
  function automatic int collide(int write_address, int last_write, int words);
    case ($urandom_range(4))
      0:       return write_address;
      1:       return last_write;
      default: return $urandom_range(words - 1);
    endcase
  endfunction

  // Checks the outputs of the cycle, then drives its requests. Works on
  // the falling edge, so that driving and sampling never race the rising
  // edge. Setup fills every word once, with reads of random words.
  task automatic step(bit setup);
    @(negedge clk);
    ram64_model.check(cycle, ram64_rdata);
    ram32_model.check(cycle, ram32_rdata);
    rf64_model.check(cycle, rf64_rd_data);
    rf46_model.check(cycle, rf46_rd_data);

    // Single-port RAMs
    ram64_req   = setup || $urandom_range(9) < 7;
    ram64_we    = setup || $urandom_range(1) == 1;
    ram64_addr  = setup ? 8'(cycle) : 8'($urandom_range(255));
    ram64_wdata = random_word();
    ram32_req   = setup || $urandom_range(9) < 7;
    ram32_we    = setup || $urandom_range(1) == 1;
    ram32_addr  = setup ? 8'(cycle) : 8'($urandom_range(255));
    ram32_wdata = 32'(random_word());
    if (ram64_req && !ram64_we)
      ram64_model.read(cycle, int'(ram64_addr));
    if (ram64_req && ram64_we)
      ram64_model.write(int'(ram64_addr), ram64_wdata, '1);
    if (ram32_req && !ram32_we)
      ram32_model.read(cycle, int'(ram32_addr));
    if (ram32_req && ram32_we)
      ram32_model.write(int'(ram32_addr), ram32_wdata, '1);

    // Register files: the read of a cycle sees the writes of earlier cycles only
    rf64_wr_req  = setup || $urandom_range(9) < 6;
    rf64_wr_addr = setup ? 7'(cycle) : 7'($urandom_range(127));
    rf64_wr_data = random_word();
    rf64_wr_mask = setup ? '1 : random_mask();
    rf64_rd_req  = $urandom_range(9) < 7;
    rf64_rd_addr = 7'(collide(rf64_wr_addr, rf64_last_write, 128));
    rf46_wr_req  = setup || $urandom_range(9) < 6;
    rf46_wr_addr = setup ? 5'(cycle) : 5'($urandom_range(31));
    rf46_wr_data = 46'(random_word());
    rf46_rd_req  = $urandom_range(9) < 7;
    rf46_rd_addr = 5'(collide(rf46_wr_addr, rf46_last_write, 32));
    if (rf64_rd_req)
      rf64_model.read(cycle, int'(rf64_rd_addr));
    if (rf64_wr_req)
      rf64_model.write(int'(rf64_wr_addr), rf64_wr_data, rf64_wr_mask);
    if (rf46_rd_req)
      rf46_model.read(cycle, int'(rf46_rd_addr));
    if (rf46_wr_req)
      rf46_model.write(int'(rf46_wr_addr), rf46_wr_data, '1);

    // Coverage of the two register-file cases
    if (rf64_rd_req && rf64_wr_req && rf64_rd_addr == rf64_wr_addr)
      same_cycle_hits++;
    if (rf64_rd_req && int'(rf64_rd_addr) == rf64_last_write)
      next_cycle_hits++;
    rf64_last_write = rf64_wr_req ? int'(rf64_wr_addr) : -1;
    rf46_last_write = rf46_wr_req ? int'(rf46_wr_addr) : -1;
    cycle++;
  endtask

  task automatic idle();
    @(negedge clk);
    ram64_model.check(cycle, ram64_rdata);
    ram32_model.check(cycle, ram32_rdata);
    rf64_model.check(cycle, rf64_rd_data);
    rf46_model.check(cycle, rf46_rd_data);
    ram64_req   = 1'b0;
    ram32_req   = 1'b0;
    rf64_rd_req = 1'b0;
    rf64_wr_req = 1'b0;
    rf46_rd_req = 1'b0;
    rf46_wr_req = 1'b0;
    rf64_last_write = -1;
    rf46_last_write = -1;
    cycle++;
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  int cycles;
  int passed;
  int failed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    rf64_last_write = -1;
    rf46_last_write = -1;

    for (int n = 0; n < 4; n++)
      idle();
    cycle = 0;
    for (int n = 0; n < 256; n++)
      step(1'b1);
    for (int n = 0; n < cycles; n++) begin
      step(1'b0);
      // Idle stretches, so that read data must hold for many cycles
      if ($urandom_range(99) == 0)
        repeat ($urandom_range(12)) idle();
    end
    for (int n = 0; n < 8; n++)
      idle();

    passed = ram64_model.passed + ram32_model.passed + rf64_model.passed + rf46_model.passed;
    failed = ram64_model.failed + ram32_model.failed + rf64_model.failed + rf46_model.failed;
    $display("%s: %0d passed, %0d failed", ram64_model.name, ram64_model.passed, ram64_model.failed);
    $display("%s: %0d passed, %0d failed", ram32_model.name, ram32_model.passed, ram32_model.failed);
    $display("%s: %0d passed, %0d failed", rf64_model.name, rf64_model.passed, rf64_model.failed);
    $display("%s: %0d passed, %0d failed", rf46_model.name, rf46_model.passed, rf46_model.failed);
    $display("register-file reads of the word written in the same cycle %0d, in the cycle before %0d",
             same_cycle_hits, next_cycle_hits);

    // A wrapper that was never checked, or a case never met, is a failure
    if (ram64_model.passed < cycles / 4 || ram32_model.passed < cycles / 4 || rf64_model.passed < cycles / 4
        || rf46_model.passed < cycles / 4 || same_cycle_hits < cycles / 20 || next_cycle_hits < cycles / 20) begin
      $display("too few checks");
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("memory wrapper mismatches");
    $finish;
  end

endmodule
