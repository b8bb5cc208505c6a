// ==================================================================
// sfd_config.sv : configuration writes, pending rows, active settings
// ==================================================================

module sfd_config
  import sfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_cfg,
  input  logic        in_last,
  output logic        in_pop,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_ready,

  input  logic        row_begin,
  input  logic        swath_reset,
  output settings_t   settings
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  // Registers 0 to 11 sit at addresses 0x00 to 0x0B, registers 12 to 16
  // are THRESHOLD[0] to THRESHOLD[4] at 0x10 to 0x14.
  localparam int REGISTERS = 17;
  localparam int SLOTS     = 3;

  localparam logic [15:0] RESET_VALUE [REGISTERS] = '{
    16'h0001,   // CONTROL
    16'd4,      // LEARN_SHIFT
    16'd16,     // PEAK_RATIO
    16'd4,      // PEAK_MIN
    16'd0,      // NOTCH_GAIN
    16'd0,      // DC_GAIN
    16'd32768,  // NYQ_GAIN
    16'd0,      // HIT_LOW
    16'd64,     // HIT_HIGH
    16'd16,     // THR_MIN
    16'd16384,  // THR_MAX
    16'd0,      // DIAG_SELECT
    16'd256,    // THRESHOLD[0]
    16'd256,
    16'd256,
    16'd256,
    16'd256
  };

  logic [7:0]           address;
  logic [REGISTERS-1:0] register_hit;

  assign address = in_data[7:0];

  always_comb begin
    register_hit = '0;
    if (address < 8'h0C)
      register_hit[{1'b0, address[3:0]}] = 1'b1;
    else if (address >= 8'h10 && address < 8'h15)
      register_hit[5'd12 + {2'd0, address[2:0]}] = 1'b1;
  end

  // ----------------------------------------------------------------
  // Line and tag counting
  // ----------------------------------------------------------------

  // tag_ahead is the tag of a write arriving now, ceil(lines begun / 24),
  // less the next row to begin. It stays within 0 to 3 because the ring
  // holds at most 64 lines beyond the oldest row still to be read.
  logic [4:0] beat_count;
  logic [4:0] line_in_row;
  logic [1:0] tag_slot;
  logic [2:0] tag_ahead;
  logic [1:0] apply_slot;
  logic       pass_beat;
  logic       new_row_tag;
  logic       slot_free;
  logic       write_accept;

  assign slot_free    = tag_ahead < 3'd3;
  assign pass_beat    = in_valid & ~in_cfg & ~swath_reset & beat_ready;
  assign write_accept = in_valid & in_cfg & ~swath_reset & slot_free;
  assign in_pop       = pass_beat | write_accept;
  assign new_row_tag  = pass_beat & (beat_count == 5'd0) & (line_in_row == 5'd0);

  assign beat_valid = in_valid & ~in_cfg & ~swath_reset;
  assign beat_data  = in_data;

  always_ff @(posedge clk) begin
    if (rst | swath_reset) begin
      beat_count  <= '0;
      line_in_row <= '0;
      tag_slot    <= '0;
    end else if (pass_beat) begin
      beat_count <= beat_count + 5'd1;
      if (beat_count == 5'd0)
        line_in_row <= (line_in_row == 5'd23) ? 5'd0 : line_in_row + 5'd1;
      if (new_row_tag)
        tag_slot <= (tag_slot == 2'd2) ? 2'd0 : tag_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | swath_reset)
      tag_ahead <= '0;
    else
      tag_ahead <= tag_ahead + {2'd0, new_row_tag} - {2'd0, row_begin};
  end

  always_ff @(posedge clk) begin
    if (rst | swath_reset)
      apply_slot <= '0;
    else if (row_begin)
      apply_slot <= (apply_slot == 2'd2) ? 2'd0 : apply_slot + 2'd1;
  end

  // ----------------------------------------------------------------
  // Pending row slots
  // ----------------------------------------------------------------

  logic [15:0]          slot_value   [SLOTS][REGISTERS];
  logic [REGISTERS-1:0] slot_written [SLOTS];
  logic [SLOTS-1:0]     slot_write;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_write[slot] = write_accept & (tag_slot == 2'(slot));

    for (genvar index = 0; index < REGISTERS; index++) begin : g_register
      logic value_clk;

      sfd_clock_gate u_value_gate (
        .clk     (clk),
        .en      (slot_write[slot] & register_hit[index]),
        .test_en (test_en),
        .gclk    (value_clk)
      );

      logic [15:0] value;

      always_ff @(posedge value_clk) begin
        value <= in_data[47:32];
      end

      assign slot_value[slot][index] = value;
    end

    // A row that begins frees its slot. Writes in that cycle carry a tag
    // at least two rows later, so they never meet the slot being freed.
    always_ff @(posedge clk) begin
      if (rst | swath_reset)
        slot_written[slot] <= '0;
      else if (row_begin & (apply_slot == 2'(slot)))
        slot_written[slot] <= '0;
      else if (slot_write[slot])
        slot_written[slot] <= slot_written[slot] | register_hit;
    end
  end

  // ----------------------------------------------------------------
  // Active settings
  // ----------------------------------------------------------------

  logic [15:0]          active [REGISTERS];
  logic [15:0]          apply_value   [REGISTERS];
  logic [REGISTERS-1:0] apply_written;
  logic [4:0]           thr_written;

  // Slot code 3 never occurs; it reads as an empty slot
  always_comb begin
    apply_written = '0;
    for (int index = 0; index < REGISTERS; index++)
      apply_value[index] = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (apply_slot == 2'(slot)) begin
        apply_written = slot_written[slot];
        for (int index = 0; index < REGISTERS; index++)
          apply_value[index] = slot_value[slot][index];
      end
    end
  end

  // A row that begins together with a pixel reset still applies its slot
  for (genvar index = 0; index < REGISTERS; index++) begin : g_active
    logic active_clk;

    sfd_clock_gate u_active_gate (
      .clk     (clk),
      .en      (rst | (row_begin & apply_written[index])),
      .test_en (test_en),
      .gclk    (active_clk)
    );

    logic [15:0] value;

    always_ff @(posedge active_clk) begin
      if (rst)
        value <= RESET_VALUE[index];
      else
        value <= apply_value[index];
    end

    assign active[index] = value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      thr_written <= '0;
    else if (row_begin)
      thr_written <= apply_written[16:12];
  end

  always_comb begin
    settings.learn       = active[0][0];
    settings.diag        = active[0][1];
    settings.learn_shift = active[1][3:0];
    settings.peak_ratio  = active[2][7:0];
    settings.peak_min    = active[3];
    settings.notch_gain  = active[4];
    settings.dc_gain     = active[5];
    settings.nyq_gain    = active[6];
    settings.hit_low     = active[7][9:0];
    settings.hit_high    = active[8][9:0];
    settings.thr_min     = active[9];
    settings.thr_max     = active[10];
    settings.diag_select = active[11][4:0];
    settings.thr_written = thr_written;
    for (int column = 0; column < 5; column++)
      settings.threshold[column] = active[12 + column];
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (tag_ahead <= 3'd3)
        else $error("sfd_config: tag more than three rows ahead");
      assert (~(row_begin & write_accept & (tag_slot == apply_slot)))
        else $error("sfd_config: write into the slot being applied");
      if (pass_beat)
        assert (in_last == (beat_count == 5'd31))
          else $error("sfd_config: pixel_last off the 32nd beat");
    end
  end

endmodule
