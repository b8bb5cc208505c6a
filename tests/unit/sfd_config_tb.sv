// ==================================================================
// sfd_config_tb.sv : configuration rows, strip buffer and sequencer
// ==================================================================

module sfd_config_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sfd_pkg::*;

  localparam int INIT_CYCLES = 256;

  // ----------------------------------------------------------------
  // Clock and devices under test
  // ----------------------------------------------------------------

  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic        rst;
  logic        init_busy;
  logic        pix_req;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_cfg;
  logic        in_last;
  logic        in_pop;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ready;
  logic        row_begin;
  logic        row_release;
  logic        swath_reset;
  logic [6:0]  lines_ahead;
  settings_t   settings;
  logic        period_start;
  tile_t       tile_rowf;
  tile_t       tile_col;
  tile_t       tile_rowi;
  logic        strip_rd_req;
  logic [5:0]  strip_rd_slot;
  logic [4:0]  strip_rd_beat;
  logic [63:0] strip_rd_data;

  sfd_config u_config (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_cfg      (in_cfg),
    .in_last     (in_last),
    .in_pop      (in_pop),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .row_begin   (row_begin),
    .swath_reset (swath_reset),
    .settings    (settings)
  );

  sfd_strip_buffer u_strip (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .swath_reset   (swath_reset),
    .row_release   (row_release),
    .lines_ahead   (lines_ahead),
    .strip_rd_req  (strip_rd_req),
    .strip_rd_slot (strip_rd_slot),
    .strip_rd_beat (strip_rd_beat),
    .strip_rd_data (strip_rd_data)
  );

  sfd_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .init_busy    (init_busy),
    .pix_req      (pix_req),
    .lines_ahead  (lines_ahead),
    .settings     (settings),
    .period_start (period_start),
    .tile_rowf    (tile_rowf),
    .tile_col     (tile_col),
    .tile_rowi    (tile_rowi),
    .row_begin    (row_begin),
    .row_release  (row_release),
    .swath_reset  (swath_reset)
  );

  // ----------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------

  int cycle;
  int passed;
  int failed;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string text);
    failed++;
    if (failed <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [63:0] pixel_word(int swath, int line, int beat);
    logic [31:0] mix;
    mix = (swath * 32'h9E3779B1) ^ (line * 32'h85EBCA6B) ^ (beat * 32'hC2B2AE35);
    return {8'(swath), 16'(line), 8'(beat), mix};
  endfunction

  // ----------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------

  localparam int REGISTERS = 17;

  typedef logic [15:0] registers_t [REGISTERS];

  localparam logic [15:0] RESET_VALUE [REGISTERS] = '{
    16'h0001, 16'd4, 16'd16, 16'd4, 16'd0, 16'd0, 16'd32768, 16'd0,
    16'd64, 16'd16, 16'd16384, 16'd0, 16'd256, 16'd256, 16'd256, 16'd256, 16'd256
  };

  localparam int WIDTH [REGISTERS] = '{2, 4, 8, 16, 16, 16, 16, 10, 10, 16, 16, 5, 16, 16, 16, 16, 16};

  function automatic int register_index(int address);
    if (address < 'h0C)
      return address;
    if (address >= 'h10 && address < 'h15)
      return 12 + address - 'h10;
    return -1;
  endfunction

  typedef struct {
    int          swath;
    int          tag;
    int          address;
    logic [31:0] value;
    int          head_cycle;
    int          pop_cycle;
  } write_t;

  write_t      writes [$];
  registers_t  swath_base [int];
  int          last_begun_row [int];

  function automatic settings_t expected_settings(int swath, int row);
    registers_t registers;
    logic [4:0] written;
    settings_t  result;
    registers = swath_base[swath];
    written   = '0;
    foreach (writes[index]) begin
      int register;
      if (writes[index].swath != swath || writes[index].tag > row)
        continue;
      register = register_index(writes[index].address);
      if (register < 0)
        continue;
      registers[register] = writes[index].value[15:0] & 16'((1 << WIDTH[register]) - 1);
      if (register >= 12 && writes[index].tag == row)
        written[register - 12] = 1'b1;
    end
    result.learn       = registers[0][0];
    result.diag        = registers[0][1];
    result.learn_shift = registers[1][3:0];
    result.peak_ratio  = registers[2][7:0];
    result.peak_min    = registers[3];
    result.notch_gain  = registers[4];
    result.dc_gain     = registers[5];
    result.nyq_gain    = registers[6];
    result.hit_low     = registers[7][9:0];
    result.hit_high    = registers[8][9:0];
    result.thr_min     = registers[9];
    result.thr_max     = registers[10];
    result.diag_select = registers[11][4:0];
    result.thr_written = written;
    for (int column = 0; column < 5; column++)
      result.threshold[column] = registers[12 + column];
    return result;
  endfunction

  function automatic registers_t settings_registers(settings_t value);
    registers_t registers;
    registers[0]  = {14'd0, value.diag, value.learn};
    registers[1]  = {12'd0, value.learn_shift};
    registers[2]  = {8'd0, value.peak_ratio};
    registers[3]  = value.peak_min;
    registers[4]  = value.notch_gain;
    registers[5]  = value.dc_gain;
    registers[6]  = value.nyq_gain;
    registers[7]  = {6'd0, value.hit_low};
    registers[8]  = {6'd0, value.hit_high};
    registers[9]  = value.thr_min;
    registers[10] = value.thr_max;
    registers[11] = {11'd0, value.diag_select};
    for (int column = 0; column < 5; column++)
      registers[12 + column] = value.threshold[column];
    return registers;
  endfunction

  // ----------------------------------------------------------------
  // Stream at the FIFO head
  // ----------------------------------------------------------------

  typedef struct {
    bit          cfg;
    bit          last;
    logic [63:0] data;
    int          write_index;
  } beat_t;

  beat_t stream [$];
  int    lines_begun [int];
  bit    head_hold;

  task automatic add_write(int swath, int address, logic [31:0] value);
    writes.push_back('{swath, (lines_begun[swath] + 23) / 24, address, value, -1, -1});
    stream.push_back('{1'b1, 1'b0, {value, 24'h5A5A5A, 8'(address)}, writes.size() - 1});
  endtask

  task automatic add_random_write(int swath);
    int addresses [20] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09,
                           'h0A, 'h0B, 'h10, 'h11, 'h12, 'h13, 'h14, 'h0C, 'h15, 'hFF};
    add_write(swath, addresses[$urandom_range(0, 19)], $urandom());
  endtask

  task automatic add_line(int swath, bit mid_line_write);
    int line;
    int write_beat;
    line       = lines_begun[swath];
    write_beat = mid_line_write ? $urandom_range(1, 31) : 99;
    for (int beat = 0; beat < 32; beat++) begin
      if (beat == write_beat)
        add_random_write(swath);
      stream.push_back('{1'b0, beat == 31, pixel_word(swath, line, beat), -1});
      if (beat == 0)
        lines_begun[swath]++;
    end
  endtask

  initial begin
    in_valid = 1'b0;
    in_cfg   = 1'b0;
    in_last  = 1'b0;
    in_data  = '0;
    forever begin
      @(posedge clk);
      if (in_valid & in_pop) begin
        if (stream[0].cfg)
          writes[stream[0].write_index].pop_cycle = cycle;
        void'(stream.pop_front());
      end
      #0.1;
      in_valid = 1'b0;
      if (stream.size() > 0 && !head_hold && $urandom_range(0, 9) != 0) begin
        in_valid = 1'b1;
        in_cfg   = stream[0].cfg;
        in_last  = stream[0].last;
        in_data  = stream[0].data;
        if (stream[0].cfg && writes[stream[0].write_index].head_cycle < 0)
          writes[stream[0].write_index].head_cycle = cycle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Row engine stand-in
  // ----------------------------------------------------------------

  // Reads the 32 lines of every valid tile_rowf, one beat every four
  // cycles, and checks each word four cycles later.
  int core_swath;
  int read_swath [$];
  int read_line [$];
  int read_beat [$];
  int read_due [$];

  initial begin
    strip_rd_req  = 1'b0;
    strip_rd_slot = '0;
    strip_rd_beat = '0;
    forever begin
      @(posedge clk);
      if (period_start && tile_rowf.valid) begin
        int row;
        int column;
        int swath;
        row    = int'(tile_rowf.row);
        column = int'(tile_rowf.col);
        swath  = core_swath;
        for (int line = 0; line < 32; line++) begin
          for (int beat = 6 * column; beat < 6 * column + 8; beat++) begin
            #0.1;
            strip_rd_req  = 1'b1;
            strip_rd_slot = 6'((24 * row + line) % 64);
            strip_rd_beat = 5'(beat);
            read_swath.push_back(swath);
            read_line.push_back(24 * row + line);
            read_beat.push_back(beat);
            read_due.push_back(cycle + 4);
            @(posedge clk);
            #0.1;
            strip_rd_req = 1'b0;
            repeat (3) @(posedge clk);
          end
        end
      end
    end
  end

  initial forever begin
    @(posedge clk);
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      logic [63:0] expected;
      expected = pixel_word(read_swath[0], read_line[0], read_beat[0]);
      if (strip_rd_data !== expected)
        fail($sformatf("strip read of line %0d beat %0d gave %h, expected %h",
                       read_line[0], read_beat[0], strip_rd_data, expected));
      else
        passed++;
      void'(read_swath.pop_front());
      void'(read_line.pop_front());
      void'(read_beat.pop_front());
      void'(read_due.pop_front());
    end
  end

  // ----------------------------------------------------------------
  // Tile checks
  // ----------------------------------------------------------------

  int    next_row;
  int    next_col;
  int    row_begins [int];
  int    row_begin_cycle [int][int];
  int    tiles_checked;
  bit    ending;
  bit    previous_swath_reset;
  bit    shift_known;
  int    previous_period;
  tile_t previous_rowf;
  tile_t previous_col;

  initial forever begin
    @(posedge clk);

    // The swath changes when a swath end completes
    if (previous_swath_reset && !swath_reset && !rst) begin
      core_swath = core_swath + 1;
      next_row   = 0;
      next_col   = 0;
      ending     = 1'b0;
    end
    previous_swath_reset = swath_reset;
    if (pix_req)
      ending = 1'b1;

    if (row_begin) begin
      row_begin_cycle[core_swath][row_begins.exists(core_swath) ? row_begins[core_swath] : 0] = cycle;
      row_begins[core_swath] = row_begins.exists(core_swath) ? row_begins[core_swath] + 1 : 1;
    end

    if (period_start) begin
      if (previous_period >= 0 && cycle - previous_period != TILE_PERIOD)
        fail($sformatf("period of %0d cycles", cycle - previous_period));
      previous_period = cycle;
      if (shift_known && (tile_col !== previous_rowf || tile_rowi !== previous_col))
        fail("descriptors did not shift");
      previous_rowf = tile_rowf;
      previous_col  = tile_col;
      shift_known   = 1'b1;

      if (tile_rowf.valid) begin
        settings_t expected;
        if (int'(tile_rowf.row) != next_row || int'(tile_rowf.col) != next_col)
          fail($sformatf("tile (%0d,%0d) started, expected (%0d,%0d)", tile_rowf.row, tile_rowf.col, next_row, next_col));
        if (ending && tile_rowf.col == 3'd0)
          fail($sformatf("row %0d begun after a pixel reset", tile_rowf.row));
        if (tile_rowf.col == 3'd0)
          last_begun_row[core_swath] = int'(tile_rowf.row);
        expected = expected_settings(core_swath, int'(tile_rowf.row));
        if (tile_rowf.settings !== expected)
          fail($sformatf("settings of tile (%0d,%0d) of swath %0d: %h, expected %h",
                         tile_rowf.row, tile_rowf.col, core_swath, tile_rowf.settings, expected));
        else
          passed++;
        tiles_checked++;
        next_col = next_col == 4 ? 0 : next_col + 1;
        next_row = next_col == 0 ? next_row + 1 : next_row;
      end
    end
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  task automatic core_reset();
    head_hold = 1'b1;
    @(posedge clk);
    #0.1;
    rst       = 1'b1;
    init_busy = 1'b1;
    stream.delete();
    repeat (6) @(posedge clk);
    #0.1;
    rst = 1'b0;
    core_swath++;
    next_row        = 0;
    next_col        = 0;
    ending          = 1'b0;
    previous_period = -1;
    shift_known     = 1'b0;
    repeat (INIT_CYCLES) @(posedge clk);
    #0.1;
    init_busy = 1'b0;
    head_hold = 1'b0;
  endtask

  task automatic pixel_reset();
    @(posedge clk);
    #0.1;
    pix_req   = 1'b1;
    head_hold = 1'b1;
    stream.delete();
    repeat (7) @(posedge clk);
    #0.1;
    pix_req = 1'b0;
    wait (!swath_reset);
    @(posedge clk);
    #0.1;
    head_hold = 1'b0;
  endtask

  function automatic int pending_writes(int swath);
    int count;
    count = 0;
    foreach (writes[index])
      if (writes[index].swath == swath && writes[index].pop_cycle >= 0 &&
          writes[index].tag > last_begun_row[swath] && register_index(writes[index].address) >= 0)
        count++;
    return count;
  endfunction

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  int fourth_row_write;
  int discarded;
  int timeout;

  initial begin
    rst             = 1'b1;
    init_busy       = 1'b1;
    pix_req         = 1'b0;
    head_hold       = 1'b1;
    previous_period = -1;
    shift_known     = 1'b0;
    last_begun_row[0] = -1;
    swath_base[0]   = RESET_VALUE;
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (INIT_CYCLES) @(posedge clk);
    #0.1;
    init_busy = 1'b0;

    // Swath 0: writes before line 0, after line 5 and after line 26 fill
    // the three row slots before any row has begun. The write after line
    // 50 is for a fourth row and must wait for row 0 to begin.
    lines_begun[0] = 0;
    add_write(0, 'h12, 32'h0000_0123);
    add_write(0, 'h00, 32'h0000_0003);
    add_write(0, 'h05, 32'h0001_4000);
    add_write(0, 'h12, 32'h0000_0321);
    for (int line = 0; line < 220; line++) begin
      if (line == 6) begin
        add_write(0, 'h10, 32'h0000_0400);
        add_write(0, 'h07, 32'h0000_0005);
      end
      if (line == 27) begin
        add_write(0, 'h11, 32'h0000_0777);
        add_write(0, 'h02, 32'hFFFF_FF20);
      end
      if (line == 51) begin
        fourth_row_write = writes.size();
        add_write(0, 'h08, 32'h0000_0033);
      end
      if (line > 51 && $urandom_range(0, 5) == 0)
        add_random_write(0);
      add_line(0, line > 51 && $urandom_range(0, 7) == 0);
    end
    head_hold = 1'b0;

    // Pixel reset while row 3 is in progress, with later rows pending
    wait (period_start && tile_rowf.valid && tile_rowf.row == 13'd3 && tile_rowf.col == 3'd1);
    repeat (700) @(posedge clk);
    discarded = pending_writes(0);
    swath_base[1] = settings_registers(expected_settings(0, last_begun_row[0]));
    last_begun_row[1] = -1;
    pixel_reset();

    // Swath 1: restarts at line 0 and runs four rows to their end
    lines_begun[1] = 0;
    add_write(1, 'h13, 32'h0000_0999);
    add_write(1, 'h0B, 32'h0000_001F);
    for (int line = 0; line < 104; line++) begin
      if ($urandom_range(0, 4) == 0)
        add_random_write(1);
      add_line(1, $urandom_range(0, 5) == 0);
    end
    timeout = 0;
    while (!(period_start && tile_rowf.valid && tile_rowf.row == 13'd3 && tile_rowf.col == 3'd4) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000)
      fail("swath 1 did not reach tile (3,4)");
    repeat (3 * TILE_PERIOD) @(posedge clk);

    // Core reset: everything returns to the reset values
    swath_base[2]     = RESET_VALUE;
    last_begun_row[2] = -1;
    core_reset();
    lines_begun[2] = 0;
    add_write(2, 'h09, 32'h0000_0010);
    for (int line = 0; line < 56; line++) begin
      if (line == 30)
        add_write(2, 'h14, 32'h0000_0042);
      add_line(2, 1'b0);
    end
    timeout = 0;
    while (!(period_start && tile_rowf.valid && tile_rowf.row == 13'd1 && tile_rowf.col == 3'd4) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 100000)
      fail("swath 2 did not reach tile (1,4)");
    repeat (2 * TILE_PERIOD) @(posedge clk);

    // Scenario checks
    if (!row_begin_cycle.exists(0) || !row_begin_cycle[0].exists(0))
      fail("row 0 of swath 0 never began");
    else if (writes[fourth_row_write].head_cycle < 0 || writes[fourth_row_write].pop_cycle < 0)
      fail("the fourth-row write never left the head");
    else if (!(writes[fourth_row_write].head_cycle < row_begin_cycle[0][0] &&
               writes[fourth_row_write].pop_cycle > row_begin_cycle[0][0]))
      fail($sformatf("fourth-row write at the head in cycle %0d, taken in %0d, row 0 began in %0d",
                     writes[fourth_row_write].head_cycle, writes[fourth_row_write].pop_cycle,
                     row_begin_cycle[0][0]));
    else
      passed++;
    if (discarded == 0)
      fail("no pending write was discarded by the pixel reset");
    else
      passed++;
    if (last_begun_row[0] != 3)
      fail($sformatf("last row of swath 0 was %0d, expected 3", last_begun_row[0]));
    if (read_due.size() != 0)
      fail("strip reads still due");

    $display("tiles checked %0d, writes %0d, pending writes discarded %0d, fourth-row write waited %0d cycles",
             tiles_checked, writes.size(), discarded,
             writes[fourth_row_write].pop_cycle - writes[fourth_row_write].head_cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #1_000_000;
    fail("watchdog");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
