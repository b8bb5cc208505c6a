// ==================================================================
// sfd_strip_tb.sv : wide strip buffer against a ring model
// ==================================================================

`timescale 1ns/1ps

module sfd_strip_tb;

  import sfd_pkg::*;

  localparam int STRIP_BANKS  = 4;
  localparam int GROUP_BEATS  = 8;
  localparam int REQUEST_STEP = 4;
  localparam int LINE_CYCLES  = 64;
  localparam int CYCLE_LIMIT  = 100000;
  localparam int SHOWN_MISSES = 20;
  localparam int READ_SPACING = 8;

  // ================================================================
  // Ring model
  // ================================================================

  typedef struct {
    int epoch;
    int line;
    int beat;
  } request_t;

  typedef struct {
    int          due;
    logic [63:0] data;
    bit          checked;
    request_t    request;
  } return_t;

  typedef struct {
    bit          rst;
    bit          swath_reset;
    bit          row_release;
    bit          beat_valid;
    logic [63:0] beat_data;
    bit          rd_req;
    request_t    request;
  } inputs_t;

  // Line L lies in ring slot L mod 64, two beats to a macro word. A beat
  // leaves the two-entry buffer when no read is requested, the ring is
  // not full and no swath reset is asserted. An even beat waits in the
  // staging register and is written with its odd partner. The epoch
  // counts resets, so that a read names the swath of the line it wants.
  class ring_model;
    logic [63:0] ring [RING_LINES][LINE_BEATS];
    bit          present [RING_LINES][LINE_BEATS];
    int          owner_epoch [RING_LINES];
    int          owner_line [RING_LINES];

    logic [63:0] buffer [$];
    logic [63:0] staged;
    bit          staged_valid;
    int          write_line;
    int          write_beat;
    int          lines_ahead;
    int          epoch;
    bit          known;

    return_t     returns [$];
    int          last_cycle;
    int          last_slot;
    int          last_beat;
    bit          allow_disorder;

    int          disordered;
    int          odd_collisions;
    int          end_collisions;
    int          bank_collisions;
    int          lines_written;
    int          wrap_writes;
    int          beats_written;
    int          odd_beats_written;

    function new();
      for (int slot = 0; slot < RING_LINES; slot++) begin
        owner_epoch[slot] = -1;
        owner_line[slot]  = -1;
        for (int beat = 0; beat < LINE_BEATS; beat++)
          present[slot][beat] = 1'b0;
      end
      last_cycle = -100;
    endfunction

    function void restart();
      buffer.delete();
      staged_valid = 1'b0;
      write_line   = 0;
      write_beat   = 0;
      lines_ahead  = 0;
      epoch++;
    endfunction

    function bit ready();
      return buffer.size() < 2;
    endfunction

    function bit ring_full();
      return lines_ahead >= RING_LINES;
    endfunction

    function bit write_due(bit rd_req, bit swath_reset);
      return buffer.size() > 0 && !rd_req && !ring_full() && !swath_reset;
    endfunction

    function bit odd_due();
      return buffer.size() > 0 && write_beat % 2 == 1 && !ring_full();
    endfunction

    function bit complete(int line_epoch, int line);
      int slot = line % RING_LINES;
      if (owner_epoch[slot] != line_epoch || owner_line[slot] != line)
        return 1'b0;
      for (int beat = 0; beat < LINE_BEATS; beat++)
        if (!present[slot][beat])
          return 1'b0;
      return 1'b1;
    endfunction

    // One clock edge. Returns whether the beat offered was taken.
    function bit advance(int cycle, inputs_t in);
      bit          take;
      bit          write;
      bit          line_done;
      int          slot;
      logic [63:0] word;
      return_t     item;

      if (in.rst) begin
        restart();
        returns.delete();
        last_cycle = -100;
        known      = 1'b1;
        return 1'b0;
      end

      // Tile read
      if (in.rd_req) begin
        slot = in.request.line % RING_LINES;
        item.checked = in.request.beat % 2 == 0
                       || (last_cycle == cycle - REQUEST_STEP && last_slot == slot
                           && last_beat == in.request.beat - 1);
        if (!item.checked) begin
          disordered++;
          if (!allow_disorder)
            $fatal(1, "strip bench: cycle %0d requests odd beat %0d of line %0d out of order",
                   cycle, in.request.beat, in.request.line);
        end
        if (!complete(in.request.epoch, in.request.line))
          $fatal(1, "strip bench: cycle %0d requests line %0d before it is complete", cycle, in.request.line);
        if (odd_due() && !in.swath_reset) begin
          odd_collisions++;
          if (write_beat == LINE_BEATS - 1)
            end_collisions++;
          if (write_line % STRIP_BANKS == slot % STRIP_BANKS)
            bank_collisions++;
        end
        item.due     = cycle + STRIP_READ_LATENCY;
        item.data    = ring[slot][in.request.beat];
        item.request = in.request;
        returns.push_back(item);
        last_cycle = cycle;
        last_slot  = slot;
        last_beat  = in.request.beat;
      end

      // Line write
      take      = in.beat_valid && ready() && !in.swath_reset;
      write     = write_due(in.rd_req, in.swath_reset);
      line_done = 1'b0;
      if (write) begin
        word = buffer.pop_front();
        slot = write_line % RING_LINES;
        beats_written++;
        if (write_beat % 2 == 0) begin
          staged       = word;
          staged_valid = 1'b1;
        end else begin
          if (write_beat == 1) begin
            owner_epoch[slot] = epoch;
            owner_line[slot]  = write_line;
            for (int beat = 0; beat < LINE_BEATS; beat++)
              present[slot][beat] = 1'b0;
            if (write_line >= RING_LINES)
              wrap_writes++;
          end
          odd_beats_written++;
          ring[slot][write_beat - 1]    = staged;
          ring[slot][write_beat]        = word;
          present[slot][write_beat - 1] = 1'b1;
          present[slot][write_beat]     = 1'b1;
          staged_valid                  = 1'b0;
        end
        if (write_beat == LINE_BEATS - 1) begin
          line_done  = 1'b1;
          write_beat = 0;
          write_line++;
          lines_written++;
        end else begin
          write_beat++;
        end
      end
      if (take)
        buffer.push_back(in.beat_data);

      if (in.swath_reset) begin
        restart();
        return 1'b0;
      end

      // Line count
      if (in.row_release) begin
        if (lines_ahead + int'(line_done) < TILE_STEP)
          $fatal(1, "strip bench: cycle %0d releases a row with %0d lines ahead", cycle, lines_ahead);
        lines_ahead -= TILE_STEP;
      end
      lines_ahead += int'(line_done);
      return take;
    endfunction
  endclass

  // ================================================================
  // Device under test
  // ================================================================

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_en = 1'b0;
  logic        beat_valid = 1'b0;
  logic [63:0] beat_data = '0;
  logic        beat_ready;
  logic        swath_reset = 1'b0;
  logic        row_release = 1'b0;
  logic [6:0]  lines_ahead;
  logic        strip_rd_req = 1'b0;
  logic [5:0]  strip_rd_slot = '0;
  logic [4:0]  strip_rd_beat = '0;
  logic [63:0] strip_rd_data;

  always #0.5 clk = ~clk;

  sfd_strip_buffer u_strip (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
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

  // Memory requests
  logic [STRIP_BANKS-1:0] memory_req;
  logic [STRIP_BANKS-1:0] memory_we;

  for (genvar bank = 0; bank < STRIP_BANKS; bank++) begin : g_watch
    assign memory_req[bank] = u_strip.g_bank[bank].u_sram.req;
    assign memory_we[bank]  = u_strip.g_bank[bank].u_sram.we;
  end

  // ================================================================
  // Stimulus and checks
  // ================================================================

  ring_model model = new();

  string       test_name;
  int          cycle;
  int          misses;
  int          reads_checked;
  int          staged_stalls;
  int          full_stalls;

  bit          rst_request;
  bit          swath_request;
  bit          release_request;
  bit          first_access;

  logic [63:0] stream [$];
  bit          source_on;
  int          source_percent = 100;
  bit          offering;
  int          beats_sent;

  request_t    read_plan [int];
  int          last_planned = -100;

  // ----------------------------------------------------------------
  // Beat contents
  // ----------------------------------------------------------------

  // Swath number, line and beat in the upper half, a hash of them below
  function automatic logic [63:0] pixel_beat(int swath, int line, int beat);
    logic [31:0] hash;
    hash = (32'(line) * 32'd32 + 32'(beat)) * 32'h9e37_79b1 ^ 32'(swath) * 32'h85eb_ca6b;
    return {4'(swath), 12'(line), 8'(beat), 8'(line ^ beat), hash};
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (swath %0d line %0d beat %0d)", word, word[63:60], word[59:48], word[47:40]);
  endfunction

  task automatic queue_beats(int swath, int line, int first, int count);
    for (int beat = first; beat < first + count; beat++)
      stream.push_back(pixel_beat(swath, line, beat));
  endtask

  task automatic queue_lines(int swath, int first, int count);
    for (int line = first; line < first + count; line++)
      queue_beats(swath, line, 0, LINE_BEATS);
  endtask

  task automatic source_flush();
    stream.delete();
    offering = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Read plan
  // ----------------------------------------------------------------

  task automatic plan_read(int at, int line, int beat);
    request_t request;
    if (read_plan.exists(at))
      $fatal(1, "strip bench: two reads planned for cycle %0d", at);
    request.epoch = model.epoch;
    request.line  = line;
    request.beat  = beat;
    read_plan[at] = request;
    if (at > last_planned)
      last_planned = at;
  endtask

  // Eight beats of one line from an even beat, one every four cycles
  task automatic plan_group(int line, int first_beat, int start);
    for (int index = 0; index < GROUP_BEATS; index++)
      plan_read(start + REQUEST_STEP * index, line, first_beat + index);
  endtask

  // Tile row reads as the row engine issues them, one line in 64 cycles
  task automatic plan_tile(int first_line, int lines, int first_beat, int start);
    for (int line = 0; line < lines; line++)
      plan_group(first_line + line, first_beat, start + LINE_CYCLES * line);
  endtask

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  function automatic void miss(string text);
    misses++;
    if (misses <= SHOWN_MISSES)
      $display("MISS  cycle %0d: %s", cycle, text);
    if (misses == 1)
      $error("strip bench: %s, first miss at cycle %0d", test_name, cycle);
  endfunction

  function automatic void check_outputs(inputs_t in);
    return_t item;

    if (model.known && !in.rst && !in.swath_reset && beat_ready !== model.ready())
      miss($sformatf("beat_ready %b, expected %b with %0d beats held",
                     beat_ready, model.ready(), model.buffer.size()));
    if (model.known && lines_ahead !== 7'(model.lines_ahead))
      miss($sformatf("lines_ahead %0d, expected %0d", lines_ahead, model.lines_ahead));

    while (model.returns.size() > 0 && model.returns[0].due <= cycle) begin
      item = model.returns.pop_front();
      if (!item.checked)
        continue;
      if (strip_rd_data !== item.data)
        miss($sformatf("strip_rd_data %s for line %0d beat %0d, expected %s",
                       describe(strip_rd_data), item.request.line, item.request.beat, describe(item.data)));
      else
        reads_checked++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Memory requests
  // ----------------------------------------------------------------

  int memory_reads;
  int memory_writes;
  int reset_writes;
  int last_read [STRIP_BANKS] = '{default: -100};

  // The strip buffer does not hold back a write due in the first cycle
  // of a core reset, so that write may still reach its memory. It is
  // allowed there but not required, and it is counted apart.
  function automatic void watch_memories(inputs_t in);
    bit odd_read;
    bit even_read;
    int read_bank;
    bit write;
    bit odd_write;
    int write_bank;
    bit read_seen;
    bit write_seen;

    if (!model.known)
      return;

    odd_read   = in.rd_req && in.request.beat % 2 == 1;
    even_read  = in.rd_req && in.request.beat % 2 == 0;
    read_bank  = in.request.line % STRIP_BANKS;
    write      = model.write_due(in.rd_req, in.swath_reset);
    odd_write  = write && model.write_beat % 2 == 1;
    write_bank = model.write_line % STRIP_BANKS;
    read_seen  = 1'b0;
    write_seen = 1'b0;

    for (int bank = 0; bank < STRIP_BANKS; bank++) begin
      if ($isunknown({memory_req[bank], memory_req[bank] & memory_we[bank]})) begin
        miss($sformatf("memory %0d request unknown (req %b, we %b)", bank, memory_req[bank], memory_we[bank]));
        continue;
      end
      if (memory_req[bank] !== 1'b1)
        continue;

      if (odd_read)
        miss($sformatf("memory %0d requested (we %b) with the odd read of line %0d beat %0d",
                       bank, memory_we[bank], in.request.line, in.request.beat));

      if (memory_we[bank] === 1'b0) begin
        memory_reads++;
        if (even_read && bank == read_bank)
          read_seen = 1'b1;
        else if (!odd_read)
          miss($sformatf("memory %0d read with no even read of a line in it", bank));
        if (cycle - last_read[bank] < READ_SPACING)
          miss($sformatf("memory %0d read %0d cycles after its previous read", bank, cycle - last_read[bank]));
        last_read[bank] = cycle;
      end else begin
        memory_writes++;
        if (in.rst)
          reset_writes++;
        if (odd_write && bank == write_bank)
          write_seen = 1'b1;
        else if (write && model.write_beat % 2 == 0)
          miss($sformatf("memory %0d written with even beat %0d of line %0d, which must be staged",
                         bank, model.write_beat, model.write_line));
        else if (!odd_read)
          miss($sformatf("memory %0d written with no odd beat due for it", bank));
      end
    end

    if (even_read && !read_seen)
      miss($sformatf("the even read of line %0d beat %0d did not read memory %0d",
                     in.request.line, in.request.beat, read_bank));
    if (odd_write && !in.rst && !write_seen)
      miss($sformatf("beats %0d and %0d of line %0d written with no write of memory %0d",
                     model.write_beat - 1, model.write_beat, model.write_line, write_bank));
  endfunction

  // ----------------------------------------------------------------
  // One cycle
  // ----------------------------------------------------------------

  // Inputs change at the falling edge, and the outputs are sampled
  // shortly after, so that a ready that follows an input within the
  // cycle is seen as the rising edge sees it.
  task automatic step();
    inputs_t in;
    bit      accepted;
    bit      took;

    @(negedge clk);
    if (cycle >= CYCLE_LIMIT)
      $fatal(1, "strip bench: %s still running at cycle %0d", test_name, cycle);

    in.rst          = rst_request;
    in.swath_reset  = swath_request;
    in.row_release  = release_request;
    release_request = 1'b0;

    in.rd_req = read_plan.exists(cycle);
    if (in.rd_req) begin
      in.request = read_plan[cycle];
      read_plan.delete(cycle);
    end else begin
      in.request = '{default: 0};
    end

    if (!offering && source_on && stream.size() > 0 && $urandom_range(99) < source_percent)
      offering = 1'b1;
    in.beat_valid = offering;
    in.beat_data  = offering ? stream[0] : {$urandom(), $urandom()};

    rst           = in.rst;
    swath_reset   = in.swath_reset;
    row_release   = in.row_release;
    beat_valid    = in.beat_valid;
    beat_data     = in.beat_data;
    strip_rd_req  = in.rd_req;
    strip_rd_slot = 6'(in.request.line % RING_LINES);
    strip_rd_beat = 5'(in.request.beat);

    #0.1;
    check_outputs(in);
    watch_memories(in);
    if (model.known && !in.rst && !in.swath_reset && beat_ready === 1'b0) begin
      if (model.ring_full())
        full_stalls++;
      else if (model.staged_valid)
        staged_stalls++;
    end

    accepted = offering && beat_ready === 1'b1 && !in.rst && !in.swath_reset;
    if (first_access && !accepted)
      miss("the beat offered in the first cycle after the reset was not taken");
    first_access = 1'b0;

    took = model.advance(cycle, in);
    if (accepted) begin
      void'(stream.pop_front());
      offering = 1'b0;
      beats_sent++;
    end
    if (took != accepted && misses == 0)
      miss("the beat handshake differs from the model");
    cycle++;
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic wait_lines(int count);
    while (model.lines_ahead < count)
      step();
  endtask

  task automatic drain();
    while (read_plan.size() > 0 || model.returns.size() > 0)
      step();
  endtask

  task automatic release_row();
    release_request = 1'b1;
    step();
  endtask

  // The source is reset with the core, so nothing is offered in reset
  task automatic core_reset(int cycles);
    rst_request = 1'b1;
    source_on   = 1'b0;
    source_flush();
    read_plan.delete();
    run(cycles);
    rst_request = 1'b0;
  endtask

  // ================================================================
  // Cases
  // ================================================================

  // ----------------------------------------------------------------
  // basic
  // ----------------------------------------------------------------

  task automatic run_basic();
    int start;

    queue_lines(0, 0, 96);
    source_on = 1'b1;
    for (int row = 0; row < 2; row++) begin
      wait_lines(TILE_SIZE);
      start = cycle + 8;
      for (int column = 0; column < TILE_COLUMNS; column++)
        plan_tile(TILE_STEP * row, TILE_SIZE, 6 * column, start + TILE_PERIOD * column);
      drain();
      release_row();
    end
  endtask

  // ----------------------------------------------------------------
  // swath_reset
  // ----------------------------------------------------------------

  // The row in progress is read to its end under the swath reset, and
  // the next swath's first beat is offered from the reset's first cycle.
  task automatic end_swath_while_reading(int swath, int lines);
    swath_request = 1'b1;
    queue_lines(swath, 0, lines);
    source_on = 1'b1;
    while (read_plan.size() > 0)
      step();
    run(3);
    swath_request = 1'b0;
    first_access  = 1'b1;
  endtask

  task automatic run_swath_reset();
    int start;

    // Even beat staged, buffer empty
    queue_lines(0, 0, 34);
    queue_beats(0, 34, 0, 7);
    source_on = 1'b1;
    wait_lines(TILE_SIZE);
    start = cycle + 8;
    plan_tile(0, TILE_SIZE, 0, start);
    while (stream.size() > 0 || model.buffer.size() > 0 || cycle < start + LINE_CYCLES * 10)
      step();
    if (!model.staged_valid || model.write_line != 34 || model.write_beat != 7)
      $fatal(1, "strip bench: beat 6 of line 34 is not staged at the swath reset");
    $display("info  cycle %0d: swath reset with beat 6 of line 34 staged", cycle);
    end_swath_while_reading(1, 56);

    // Lines 0 and 34 of the new swath hold no part of the old one
    wait_lines(56);
    start = cycle + 8;
    plan_tile(0, TILE_SIZE, 0, start);
    plan_tile(TILE_STEP, TILE_SIZE, 6, start + TILE_PERIOD);
    drain();

    // Odd partner held in the buffer
    start = cycle + 8;
    plan_tile(TILE_STEP, TILE_SIZE, 12, start);
    run(LINE_CYCLES * 5);
    queue_beats(1, 56, 0, 4);
    while (stream.size() > 0 || offering || model.buffer.size() == 0 || model.write_beat != 3)
      step();
    if (!model.staged_valid)
      $fatal(1, "strip bench: beat 2 of line 56 is not staged at the swath reset");
    $display("info  cycle %0d: swath reset with beat 2 of line 56 staged and beat 3 held", cycle);
    end_swath_while_reading(2, 60);

    wait_lines(58);
    start = cycle + 8;
    plan_tile(0, 4, 0, start);
    plan_tile(54, 4, 0, start + LINE_CYCLES * 4);
    drain();
  endtask

  // ----------------------------------------------------------------
  // core_reset
  // ----------------------------------------------------------------

  task automatic run_core_reset();
    int start;

    // Mid-traffic, even beat staged and the buffer full
    queue_lines(0, 0, 64);
    source_on = 1'b1;
    wait_lines(TILE_SIZE);
    start = cycle + 8;
    plan_tile(0, TILE_SIZE, 18, start);
    while (cycle < start + LINE_CYCLES * 6 || !model.staged_valid || model.buffer.size() != 2
           || model.returns.size() == 0)
      step();
    $display("info  cycle %0d: core reset with line %0d beat %0d staged, two beats held and %0d reads in flight",
             cycle, model.write_line, model.write_beat - 1, model.returns.size());
    core_reset(6);
    queue_lines(1, 0, 40);
    queue_beats(1, 40, 0, 1);
    source_on    = 1'b1;
    first_access = 1'b1;

    // Even beat staged, buffer empty, group in progress
    wait_lines(16);
    start = cycle + 8;
    plan_tile(0, TILE_STEP, 6, start);
    while (stream.size() > 0 || model.buffer.size() > 0 || cycle < start + LINE_CYCLES * 8
           || model.returns.size() == 0)
      step();
    if (!model.staged_valid || model.write_line != 40 || model.write_beat != 1)
      $fatal(1, "strip bench: beat 0 of line 40 is not staged at the core reset");
    $display("info  cycle %0d: core reset with beat 0 of line 40 staged and %0d reads in flight",
             cycle, model.returns.size());
    core_reset(6);
    queue_lines(2, 0, 42);
    source_on    = 1'b1;
    first_access = 1'b1;

    wait_lines(41);
    start = cycle + 8;
    plan_tile(0, TILE_SIZE, 0, start);
    plan_tile(38, 3, 0, start + TILE_PERIOD);
    drain();
  endtask

  // ----------------------------------------------------------------
  // backpressure
  // ----------------------------------------------------------------

  // Every beat of 72 lines is read back with a request every fourth
  // cycle, so that the source outruns the writes and the buffer fills
  // while a half is staged, and the ring fills between releases.
  task automatic run_backpressure();
    int start;

    queue_lines(0, 0, 80);
    source_on = 1'b1;
    start = cycle;
    for (int line = 0; line < 3 * TILE_STEP; line++) begin
      source_percent = line < TILE_STEP ? 100 : 85;
      while (!model.complete(model.epoch, line) || cycle < start)
        step();
      start = cycle;
      for (int group = 0; group < LINE_BEATS / GROUP_BEATS; group++) begin
        plan_group(line, GROUP_BEATS * group, start);
        start += REQUEST_STEP * GROUP_BEATS;
      end
      if (line % TILE_STEP == TILE_STEP - 1) begin
        while (cycle < start)
          step();
        release_row();
        start = cycle;
      end
    end
    drain();
    if (staged_stalls == 0 || full_stalls == 0)
      $fatal(1, "strip bench: the buffer never filled (%0d cycles with a half staged, %0d with the ring full)",
             staged_stalls, full_stalls);
    $display("info  beat_ready low for %0d cycles with a half staged and %0d with the ring full",
             staged_stalls, full_stalls);
    if (beats_sent != 80 * LINE_BEATS || model.lines_written != 80)
      miss($sformatf("%0d beats taken and %0d lines written, expected %0d and 80",
                     beats_sent, model.lines_written, 80 * LINE_BEATS));
  endtask

  // ----------------------------------------------------------------
  // read_collision
  // ----------------------------------------------------------------

  // Each group starts in a cycle in which an odd beat's write is due,
  // in turns: any odd beat, the last beat of a line, and a line of the
  // bank being written. A group that waits too long starts anyway.
  task automatic run_read_collision();
    int  wait_start;
    bit  due;

    queue_lines(0, 0, 100);
    source_on      = 1'b1;
    source_percent = 60;
    for (int line = 0; line < 96; line++) begin
      while (!model.complete(model.epoch, line) || cycle < last_planned + REQUEST_STEP)
        step();
      wait_start = cycle;
      forever begin
        case (line % 3)
          0:       due = model.odd_due();
          1:       due = model.odd_due() && model.write_beat == LINE_BEATS - 1;
          default: due = model.odd_due() && model.write_line % STRIP_BANKS == line % STRIP_BANKS;
        endcase
        if (due || cycle - wait_start > 400)
          break;
        step();
      end
      plan_group(line, 6 * (line % TILE_COLUMNS), cycle);
      if (line % TILE_STEP == TILE_STEP - 1) begin
        while (read_plan.size() > 0)
          step();
        release_row();
      end
    end
    drain();
    $display("info  %0d reads met a due odd write, %0d of them a line's last word and %0d in its bank",
             model.odd_collisions, model.end_collisions, model.bank_collisions);
    if (model.odd_collisions < 40 || model.end_collisions < 5 || model.bank_collisions < 5)
      $fatal(1, "strip bench: too few reads met a due odd write");
  endtask

  // ----------------------------------------------------------------
  // wrap
  // ----------------------------------------------------------------

  task automatic run_wrap();
    int start;
    int columns [4] = '{0, 2, 4, 1};

    queue_lines(0, 0, 110);
    source_on = 1'b1;
    for (int row = 0; row < 4; row++) begin
      wait_lines(TILE_SIZE);
      start = cycle + 8;
      plan_tile(TILE_STEP * row, TILE_SIZE, 6 * columns[row], start);
      drain();
      release_row();
    end
    $display("info  %0d lines written, %0d of them over an earlier line", model.lines_written, model.wrap_writes);
    if (model.wrap_writes < 40)
      $fatal(1, "strip bench: the ring wrapped for only %0d lines", model.wrap_writes);
  endtask

  // ----------------------------------------------------------------
  // order_bad
  // ----------------------------------------------------------------

  // Line 3 loses the even request of beat 8, so beat 9 follows beat 7.
  // Beat 7 of line 5 follows beat 6 of line 4 in place of its own line's.
  // A request between two partners would also break the four-cycle
  // spacing of reads, which has its own assertion.
  task automatic run_order_bad();
    int start;

    model.allow_disorder = 1'b1;
    queue_lines(0, 0, 40);
    source_on = 1'b1;
    wait_lines(TILE_SIZE);
    start = cycle + 8;
    plan_tile(0, 6, 6, start);
    read_plan.delete(start + LINE_CYCLES * 3 + REQUEST_STEP * 2);
    read_plan[start + LINE_CYCLES * 4 + REQUEST_STEP].line = 5;
    drain();
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "strip bench: no case named, give +test=NAME");

    rst_request = 1'b1;
    run(4);
    rst_request = 1'b0;

    case (test_name)
      "basic":          run_basic();
      "swath_reset":    run_swath_reset();
      "core_reset":     run_core_reset();
      "backpressure":   run_backpressure();
      "read_collision": run_read_collision();
      "wrap":           run_wrap();
      "order_bad":      run_order_bad();
      default:          $fatal(1, "strip bench: no case %s", test_name);
    endcase
    drain();
    run(4);

    $display("info  %0d memory reads, %0d memory writes (%0d in a reset), %0d beats written of which %0d odd",
             memory_reads, memory_writes, reset_writes, model.beats_written, model.odd_beats_written);
    if (memory_writes - reset_writes != model.odd_beats_written)
      miss($sformatf("%0d memory writes outside a reset for %0d odd beats written",
                     memory_writes - reset_writes, model.odd_beats_written));

    if (misses > 0)
      $fatal(1, "strip bench: %s fail, %0d misses, %0d reads checked", test_name, misses, reads_checked);
    if (test_name == "order_bad") begin
      $display("strip bench: order_bad issued %0d requests out of order, %0d reads checked",
               model.disordered, reads_checked);
    end else begin
      if (reads_checked == 0)
        $fatal(1, "strip bench: %s fail, no read checked", test_name);
      $display("strip bench: %s pass, %0d reads checked", test_name, reads_checked);
    end
    $finish;
  end

endmodule
