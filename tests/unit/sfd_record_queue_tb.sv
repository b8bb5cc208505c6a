// ==================================================================
// sfd_record_queue_tb.sv : record queue against a queue model
// ==================================================================

module sfd_record_queue_tb;

  localparam int          PLACES      = 32;
  localparam int          LATENCY     = 5;
  localparam logic [1:0]  KIND_DEFECT = 2'd0;
  localparam logic [1:0]  KIND_STATUS = 2'd1;
  localparam logic [1:0]  KIND_RESIDUAL = 2'd2;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst;
  logic        port_hold;
  logic        test_en;
  logic        push_valid;
  logic [1:0]  push_kind;
  logic [2:0]  push_col;
  logic [12:0] push_row;
  logic [45:0] push_data;
  logic [63:0] defect_data;
  logic        defect_valid;
  logic        defect_ready;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  sfd_record_queue u_dut (
    .clk          (clk),
    .rst          (rst),
    .port_hold    (port_hold),
    .test_en      (test_en),
    .push_valid   (push_valid),
    .push_kind    (push_kind),
    .push_col     (push_col),
    .push_row     (push_row),
    .push_data    (push_data),
    .defect_data  (defect_data),
    .defect_valid (defect_valid),
    .defect_ready (defect_ready)
  );

  // ----------------------------------------------------------------
  // Queue model
  // ----------------------------------------------------------------

  typedef struct {
    logic [63:0] word;
    int          accepted;
  } entry_t;

  entry_t      queue [$];
  logic [15:0] drop_count;

  int cycle;
  int passed;
  int failed;
  int errors_printed;
  int sent;
  int dropped;
  int status_kept;
  int last_hold_cycle;
  int last_reset_cycle;
  int valid_run;
  int longest_valid_run;

  task automatic fail(string message);
    failed++;
    if (errors_printed < 12)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors_printed++;
  endtask

  task automatic expect_true(bit condition, string message);
    if (condition)
      passed++;
    else
      fail(message);
  endtask

  // ----------------------------------------------------------------
  // One cycle
  // ----------------------------------------------------------------

  // The bench observes the outputs and drives the inputs of a cycle at
  // its falling edge, so the model applies that cycle's transfer, push
  // and reset in the order in which the next rising edge sees them.
  task automatic step(bit ready, bit push, logic [1:0] kind, bit hold, bit reset);
    entry_t      entry;
    logic [45:0] body;
    int          occupancy;
    bit          accept;

    @(negedge clk);

    // Known from the first reset on, in a four-state simulator
    if ($isunknown(defect_valid))
      fail("defect_valid unknown");

    // The port closes at the first edge that sees port_hold or rst
    if (defect_valid && (last_hold_cycle == cycle - 1 || last_reset_cycle == cycle - 1))
      fail("defect_valid high after an edge with port_hold or rst");

    // A word stays offered until it is sent
    if (defect_valid)
      valid_run++;
    else
      valid_run = 0;
    if (valid_run > longest_valid_run)
      longest_valid_run = valid_run;

    // Every word held long enough must be offered, one per cycle
    if (queue.size() == 0 && defect_valid)
      fail("defect_valid high with the queue empty");
    if (queue.size() > 0 && !defect_valid && queue[0].accepted <= cycle - LATENCY
        && last_hold_cycle < cycle - 1 && last_reset_cycle < cycle - 1)
      fail($sformatf("defect_valid low with a record accepted in cycle %0d", queue[0].accepted));

    // Transfer at the coming edge
    occupancy = queue.size();
    if (defect_valid && ready) begin
      if (queue.size() == 0) begin
        fail("word sent with the queue empty");
      end
      else begin
        entry = queue.pop_front();
        if (defect_data === entry.word)
          passed++;
        else
          fail($sformatf("word %h, expected %h", defect_data, entry.word));
        sent++;
      end
    end

    // Push at the coming edge
    push_valid = push;
    push_kind  = kind;
    push_col   = 3'($urandom_range(4));
    push_row   = 13'($urandom());
    push_data  = 46'({$urandom(), $urandom()});
    if (push && !reset) begin
      if (kind == KIND_STATUS)
        accept = occupancy < PLACES;
      else
        accept = occupancy < PLACES - 1;
      body = push_data;
      if (kind == KIND_STATUS && accept) begin
        body[19:4] = drop_count;
        drop_count = '0;
        if (occupancy == PLACES - 1)
          status_kept++;
      end
      if (accept) begin
        entry.word     = {kind, push_col, push_row, body};
        entry.accepted = cycle;
        queue.push_back(entry);
      end
      else begin
        dropped++;
        if (drop_count != 16'hffff)
          drop_count++;
      end
    end

    // Reset at the coming edge
    if (reset) begin
      queue.delete();
      drop_count = '0;
      last_reset_cycle = cycle;
    end
    if (hold)
      last_hold_cycle = cycle;

    defect_ready = ready;
    port_hold    = hold;
    rst          = reset;
    cycle++;
  endtask

  // A core reset as the channel sequences it: the port is held from one
  // cycle before rst, for as long as the request lasts.
  task automatic core_reset(int length, bit ready);
    step(ready, 1'b0, KIND_DEFECT, 1'b1, 1'b0);
    for (int n = 0; n < length - 1; n++)
      step(ready, 1'b0, KIND_DEFECT, 1'b1, 1'b1);
    step(ready, 1'b0, KIND_DEFECT, 1'b0, 1'b1);
  endtask

  function automatic logic [1:0] random_kind();
    case ($urandom_range(9))
      0, 1:    return KIND_STATUS;
      2:       return KIND_RESIDUAL;
      default: return KIND_DEFECT;
    endcase
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while ((queue.size() > 0 || defect_valid) && guard < 200) begin
      step(1'b1, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
      guard++;
    end
    step(1'b1, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(queue.size() == 0 && !defect_valid, "queue not drained");
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  int   cycles;
  int   sent_before;
  logic [63:0] word;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    test_en          = 1'b0;
    push_valid       = 1'b0;
    push_kind        = KIND_DEFECT;
    push_col         = '0;
    push_row         = '0;
    push_data        = '0;
    defect_ready     = 1'b0;
    port_hold        = 1'b1;
    rst              = 1'b1;
    drop_count       = '0;
    last_hold_cycle  = -10;
    last_reset_cycle = -10;
    repeat (4) @(negedge clk);
    core_reset(3, 1'b0);

    // Streaming: one push and one word a cycle
    for (int n = 0; n < 400; n++)
      step(1'b1, 1'b1, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(longest_valid_run >= 400 - LATENCY, $sformatf("longest run of words %0d", longest_valid_run));
    drain();

    // Full queue: 31 defect records fit, the last place goes to a status record
    for (int n = 0; n < 40; n++)
      step(1'b0, 1'b1, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(queue.size() == PLACES - 1 && dropped == 9, "31 defect records accepted, 9 dropped");
    step(1'b0, 1'b1, KIND_STATUS, 1'b0, 1'b0);
    expect_true(queue.size() == PLACES && queue[PLACES - 1].word[19:4] == 16'd9, "kept place, drop count 9");
    step(1'b0, 1'b1, KIND_STATUS, 1'b0, 1'b0);
    step(1'b0, 1'b1, KIND_RESIDUAL, 1'b0, 1'b0);
    expect_true(queue.size() == PLACES && drop_count == 16'd2, "status and residual dropped when full");

    // Drain from full at one word a cycle
    repeat (LATENCY) step(1'b0, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    valid_run = 0;
    longest_valid_run = 0;
    sent_before = sent;
    for (int n = 0; n < PLACES; n++)
      step(1'b1, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(sent - sent_before == PLACES, $sformatf("%0d words in %0d cycles", sent - sent_before, PLACES));
    drain();

    // The carried count arrives with the next status record
    step(1'b0, 1'b1, KIND_STATUS, 1'b0, 1'b0);
    expect_true(queue[0].word[19:4] == 16'd2, "drop count carried to the next status record");
    drain();

    // Saturation of the drop count
    for (int n = 0; n < PLACES - 1 + 70000; n++)
      step(1'b0, 1'b1, KIND_DEFECT, 1'b0, 1'b0);
    step(1'b0, 1'b1, KIND_STATUS, 1'b0, 1'b0);
    expect_true(queue[PLACES - 1].word[19:4] == 16'hffff, "drop count saturates at 65535");
    drain();
    step(1'b0, 1'b1, KIND_STATUS, 1'b0, 1'b0);
    expect_true(queue[0].word[19:4] == 16'd0, "drop count cleared by the status record");
    drain();

    // Hold without reset: the word is withdrawn and offered again
    for (int n = 0; n < 6; n++)
      step(1'b0, 1'b1, KIND_DEFECT, 1'b0, 1'b0);
    repeat (LATENCY) step(1'b0, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    word = defect_data;
    step(1'b0, 1'b0, KIND_DEFECT, 1'b1, 1'b0);
    repeat (9) step(1'b1, 1'b0, KIND_DEFECT, 1'b1, 1'b0);
    step(1'b0, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    step(1'b0, 1'b0, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(defect_valid && defect_data == word && queue.size() == 6, "word offered again after port_hold");
    drain();

    // Reset with words queued and a push in the first cycle after it
    for (int n = 0; n < 20; n++)
      step(1'b0, 1'b1, random_kind(), 1'b0, 1'b0);
    core_reset(2, 1'b1);
    step(1'b1, 1'b1, KIND_DEFECT, 1'b0, 1'b0);
    expect_true(queue.size() == 1, "push accepted in the first cycle after reset");
    drain();

    // Random traffic in phases of changing push and ready rates
    for (int n = 0; n < cycles; ) begin
      int length;
      int push_rate;
      int ready_rate;
      length     = $urandom_range(50, 2000);
      push_rate  = $urandom_range(100);
      ready_rate = $urandom_range(3) == 0 ? 100 : $urandom_range(100);
      for (int k = 0; k < length; k++) begin
        if ($urandom_range(3000) == 0) begin
          core_reset($urandom_range(1, 4), $urandom_range(1) == 1);
        end
        else begin
          step($urandom_range(99) < ready_rate, $urandom_range(99) < push_rate, random_kind(),
               $urandom_range(400) == 0, 1'b0);
        end
      end
      n += length;
    end
    drain();

    $display("words sent %0d, records dropped %0d, status records in the kept place %0d", sent, dropped, status_kept);
    if (status_kept < 10) begin
      $display("the kept place was used too rarely");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("record queue mismatches");
    $finish;
  end

endmodule
