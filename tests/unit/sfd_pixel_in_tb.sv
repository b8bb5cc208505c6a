// ==================================================================
// sfd_pixel_in_tb.sv : pixel FIFO and resets across both clocks
// ==================================================================

module sfd_pixel_in_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INIT_CYCLES = 256;
  localparam int RESETS      = 32;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  logic clk;
  logic clk_pix;

  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    clk_pix = 1'b0;
    #0.217;
    forever begin
      #0.625 clk_pix = 1'b1;
      #0.625 clk_pix = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Devices under test
  // ----------------------------------------------------------------

  logic        rst_core_n;
  logic        rst_pix_n;
  logic        pix_req_pix;
  logic        core_req_pix;
  logic        fifo_write_rst;
  logic        pix_req_core;
  logic        rst_core;
  logic        fifo_read_rst;
  logic        fifo_read_block;
  logic        port_hold;
  logic [63:0] pixel_data;
  logic        pixel_cfg;
  logic        pixel_last;
  logic        pixel_valid;
  logic        pixel_ready;
  logic        core_busy;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_cfg;
  logic        head_last;
  logic        head_pop;
  logic        pop_enable;

  sfd_reset_ctrl u_reset (
    .clk             (clk),
    .clk_pix         (clk_pix),
    .rst_core_n      (rst_core_n),
    .rst_pix_n       (rst_pix_n),
    .pix_req_pix     (pix_req_pix),
    .core_req_pix    (core_req_pix),
    .fifo_write_rst  (fifo_write_rst),
    .pix_req_core    (pix_req_core),
    .rst_core        (rst_core),
    .fifo_read_rst   (fifo_read_rst),
    .fifo_read_block (fifo_read_block),
    .port_hold       (port_hold)
  );

  sfd_pixel_in u_pixel_in (
    .clk_pix     (clk_pix),
    .pix_req     (pix_req_pix),
    .core_req    (core_req_pix),
    .write_rst   (fifo_write_rst),
    .pixel_data  (pixel_data),
    .pixel_cfg   (pixel_cfg),
    .pixel_last  (pixel_last),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .clk         (clk),
    .read_rst    (fifo_read_rst),
    .read_block  (fifo_read_block),
    .core_busy   (core_busy),
    .test_en     (1'b0),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_cfg    (head_cfg),
    .head_last   (head_last),
    .head_pop    (head_pop)
  );

  assign head_pop = head_valid & pop_enable;

  // ----------------------------------------------------------------
  // Core stand-in
  // ----------------------------------------------------------------

  // Busy for the initialization pass after a core reset, and for a
  // random swath end after a pixel reset.
  int init_count;
  int end_count;

  always @(posedge clk) begin
    if (rst_core & ~port_hold)
      $error("port_hold low during a core reset");
    if (rst_core)
      init_count <= INIT_CYCLES;
    else if (init_count > 0)
      init_count <= init_count - 1;
    if (pix_req_core)
      end_count <= $urandom_range(0, 400);
    else if (end_count > 0)
      end_count <= end_count - 1;
  end

  assign core_busy = (init_count != 0) | (end_count != 0) | pix_req_core;

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------

  typedef struct {
    int          epoch;
    logic [65:0] beat;
  } expected_t;

  expected_t expected [$];
  int        epoch;
  int        passed;
  int        failed;
  int        delivered;
  int        dropped_by_reset;
  int        discarded_midline;
  int        first_cycle_beats;
  bit        resetting;
  bit        closed_seen;
  bit        core_reset_seen;
  bit        pix_reset_seen;
  bit        midline_model;
  bit        discard_model;
  int        discards_started;

  task automatic fail(string text);
    failed++;
    if (failed <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // Pops on the core side
  initial forever begin
    logic [65:0] popped;
    @(posedge clk);
    if (head_pop) begin
      popped = {head_cfg, head_last, head_data};
      while (expected.size() > 0 && expected[0].epoch < epoch && expected[0].beat != popped) begin
        void'(expected.pop_front());
        dropped_by_reset++;
      end
      if (expected.size() == 0)
        fail($sformatf("beat %h delivered but none expected", popped));
      else if (expected[0].beat != popped)
        fail($sformatf("beat %h delivered, expected %h", popped, expected[0].beat));
      else begin
        void'(expected.pop_front());
        passed++;
        delivered++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Source
  // ----------------------------------------------------------------

  int  sequence_number;
  int  beat_in_line;
  bit  holding;
  bit  restart_line;
  bit  previous_request;
  int  valid_percent;
  bit  source_on;

  task automatic make_beat();
    logic [31:0] noise;
    noise = $urandom();
    sequence_number++;
    if ($urandom_range(0, 99) < 12) begin
      pixel_cfg  = 1'b1;
      pixel_last = noise[0];
    end else begin
      pixel_cfg  = 1'b0;
      pixel_last = beat_in_line == 31;
    end
    pixel_data = {sequence_number[31:0], noise[31:9], noise[3:1], pixel_last, beat_in_line[4:0]};
  endtask

  initial forever begin
    bit accepted;
    @(posedge clk_pix);
    accepted = pixel_valid & pixel_ready;

    // Port checks on the values before this edge
    if (previous_request & pixel_ready)
      fail("pixel_ready high in the cycle after a reset request");
    if (fifo_write_rst & pixel_ready)
      fail("pixel_ready high while the FIFO write side is in reset");
    previous_request = pix_req_pix | core_req_pix;

    // First ready cycle after a reset. The port may stay open for a few
    // edges after the input falls, until the request is synchronized.
    if (resetting & closed_seen & pixel_ready) begin
      if (!(rst_core_n & rst_pix_n))
        fail("port open while a reset input is low");
      else
        passed++;
      if (core_busy)
        fail("port open while the core is busy");
      while (expected.size() > 0 && expected[0].epoch < epoch) begin
        void'(expected.pop_front());
        dropped_by_reset++;
      end
      if (pix_reset_seen)
        midline_model = 1'b0;
      discard_model = core_reset_seen & ~pix_reset_seen & midline_model;
      if (discard_model)
        discards_started++;
      if (pixel_valid)
        first_cycle_beats++;
      else
        fail("no beat offered in the first cycle after release");
      resetting       = 1'b0;
      closed_seen     = 1'b0;
      core_reset_seen = 1'b0;
      pix_reset_seen  = 1'b0;
    end
    if (resetting & (pix_req_pix | core_req_pix))
      closed_seen = 1'b1;

    // Accepted beat
    if (accepted) begin
      if (resetting) begin
        dropped_by_reset++;
      end else if (discard_model & ~pixel_cfg) begin
        discarded_midline++;
        if (pixel_last)
          discard_model = 1'b0;
      end else begin
        expected.push_back('{epoch, {pixel_cfg, pixel_last, pixel_data}});
      end
      if (!pixel_cfg) begin
        midline_model = ~pixel_last;
        beat_in_line  = pixel_last ? 0 : beat_in_line + 1;
      end
      holding = 1'b0;
    end
  end

  // Drives the port at a random point between edges
  initial begin
    pixel_valid   = 1'b0;
    pixel_cfg     = 1'b0;
    pixel_last    = 1'b0;
    pixel_data    = '0;
    valid_percent = 90;
    source_on     = 1'b1;
    forever begin
      @(posedge clk_pix);
      #($urandom_range(50, 550) * 1ps);
      if (restart_line) begin
        beat_in_line = 0;
        holding      = 1'b0;
        restart_line = 1'b0;
      end
      if (!holding && source_on && (resetting || $urandom_range(0, 99) < valid_percent)) begin
        make_beat();
        holding = 1'b1;
      end
      pixel_valid = holding;
    end
  end

  // ----------------------------------------------------------------
  // Core pops
  // ----------------------------------------------------------------

  int pop_percent;

  initial begin
    pop_enable  = 1'b0;
    pop_percent = 100;
    forever begin
      @(posedge clk);
      #0.1;
      pop_enable = $urandom_range(0, 99) < pop_percent;
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // A reset input is asserted at a random point between edges, with a
  // beat offered, and held for a random time.
  task automatic pulse_reset(bit core);
    #($urandom_range(0, 1249) * 1ps);
    epoch++;
    resetting = 1'b1;
    if (core) begin
      core_reset_seen = 1'b1;
      rst_core_n      = 1'b0;
    end else begin
      pix_reset_seen = 1'b1;
      rst_pix_n      = 1'b0;
    end
    // Short pulses reach the two domains at different times
    if ($urandom_range(0, 1) == 0)
      #($urandom_range(2600, 4500) * 1ps);
    else
      #($urandom_range(4500, 40000) * 1ps);
    if (core)
      rst_core_n = 1'b1;
    else begin
      rst_pix_n    = 1'b1;
      restart_line = 1'b1;
    end
  endtask

  int pop_settings [4] = '{100, 60, 25, 5};

  initial begin
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    resetting  = 1'b1;
    pix_reset_seen = 1'b1;
    #20;
    rst_core_n = 1'b1;
    #($urandom_range(0, 5000) * 1ps);
    rst_pix_n = 1'b1;

    for (int index = 0; index < RESETS; index++) begin
      // Traffic between resets at a changing pop rate
      repeat (4) begin
        pop_percent   = pop_settings[$urandom_range(0, 3)];
        valid_percent = $urandom_range(30, 100);
        #($urandom_range(300, 1500) * 1ns);
      end
      pulse_reset(index % 2 == 0);
      wait (!resetting);
    end

    // Drain
    #2000;
    source_on   = 1'b0;
    pop_percent = 100;
    #3000;
    if (expected.size() != 0)
      fail($sformatf("%0d accepted beats never delivered", expected.size()));
    if (first_cycle_beats != RESETS + 1)
      fail($sformatf("%0d beats taken in a first cycle after release, expected %0d", first_cycle_beats, RESETS + 1));
    if (discards_started == 0)
      fail("no mid-line discard was exercised");

    $display("beats delivered %0d, lost to resets %0d, discarded mid-line %0d, mid-line discards %0d",
             delivered, dropped_by_reset, discarded_midline, discards_started);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(RESETS * 8000ns + 50000ns);
    fail("watchdog");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
