// ==================================================================
// sfd_peak_tracker.sv : bin averages, peak search and mask
// ==================================================================

module sfd_peak_tracker #(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,

  input  logic           visit_valid,
  input  logic           visit_first,
  input  logic [4:0]     visit_kr,
  input  logic [4:0]     visit_kc,
  input  logic [W-1:0]   visit_re,
  input  logic [W-1:0]   visit_im,
  // verilator lint_off UNUSEDSIGNAL
  input  sfd_pkg::tile_t visit_tile,
  // verilator lint_on UNUSEDSIGNAL

  input  logic           gain_req,
  input  logic [4:0]     gain_kr,
  input  logic [4:0]     gain_kc,
  output logic [15:0]    gain,

  output logic           init_busy
);

  // ----------------------------------------------------------------
  // Initialization pass
  // ----------------------------------------------------------------

  logic       init_write;
  logic       init_clk;
  logic [7:0] init_count;

  assign init_write = init_busy & ~rst;

  sfd_clock_gate u_init_gate (
    .clk     (clk),
    .en      (init_busy | rst),
    .test_en (test_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (rst)
      init_count <= '0;
    else
      init_count <= init_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      init_busy <= 1'b1;
    else if (init_count == 8'd255)
      init_busy <= 1'b0;
  end

  // ----------------------------------------------------------------
  // Tile settings
  // ----------------------------------------------------------------

  logic        settings_load;
  logic        settings_clk;
  logic        learn;
  logic [3:0]  learn_shift;
  logic [7:0]  peak_ratio;
  logic [15:0] peak_min;
  logic [15:0] notch_gain;

  assign settings_load = visit_valid & visit_first;

  sfd_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (settings_load | rst),
    .test_en (test_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst)
      learn <= 1'b0;
    else
      learn <= visit_tile.valid & visit_tile.settings.learn;
    learn_shift <= visit_tile.settings.learn_shift;
    peak_ratio  <= visit_tile.settings.peak_ratio;
    peak_min    <= visit_tile.settings.peak_min;
    notch_gain  <= visit_tile.settings.notch_gain;
  end

  // Bits that the shift drops, static for a tile
  logic [14:0] fraction_mask;

  assign fraction_mask = ~(15'h7fff << learn_shift);

  // ----------------------------------------------------------------
  // Visit stage 1: input register, field map, memory read
  // ----------------------------------------------------------------

  logic         s1_valid;
  logic [4:0]   s1_kr;
  logic [4:0]   s1_kc;
  logic [W-1:0] s1_re;
  logic [W-1:0] s1_im;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= visit_valid & ~init_busy;
    s1_kr <= visit_kr;
    s1_kc <= visit_kc;
    s1_re <= visit_re;
    s1_im <= visit_im;
  end

  logic [7:0]   s1_address;
  logic         s1_high;
  logic         s1_tracked;
  logic         s1_update;
  logic [W-1:0] s1_abs_re;
  logic [W-1:0] s1_abs_im;

  sfd_tracker_map u_visit_map (
    .kr      (s1_kr),
    .kc      (s1_kc),
    .address (s1_address),
    .high    (s1_high),
    .tracked (s1_tracked)
  );

  assign s1_update = s1_valid & s1_tracked & learn;

  // The most negative component has magnitude 2^(W-1), which the
  // unsigned W-bit result holds.
  assign s1_abs_re = s1_re[W-1] ? W'(0) - s1_re : s1_re;
  assign s1_abs_im = s1_im[W-1] ? W'(0) - s1_im : s1_im;

  // ----------------------------------------------------------------
  // Visit stage 2: magnitude, forwarding compare
  // ----------------------------------------------------------------

  logic         s2_update;
  logic         s2_start;
  logic         s2_end;
  logic [4:0]   s2_kc;
  logic [8:0]   s2_field;
  logic [W-1:0] s2_abs_re;
  logic [W-1:0] s2_abs_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_update <= 1'b0;
      s2_start  <= 1'b0;
      s2_end    <= 1'b0;
    end else begin
      s2_update <= s1_update;
      s2_start  <= s1_valid & (s1_kr == 5'd0);
      s2_end    <= s1_valid & (s1_kr == 5'd31);
    end
    s2_kc     <= s1_kc;
    s2_field  <= {s1_address, s1_high};
    s2_abs_re <= s1_abs_re;
    s2_abs_im <= s1_abs_im;
  end

  logic [W-1:0] s2_larger;
  logic [W-1:0] s2_smaller;
  logic [W-1:0] s2_magnitude;

  assign s2_larger    = (s2_abs_re > s2_abs_im) ? s2_abs_re : s2_abs_im;
  assign s2_smaller   = (s2_abs_re > s2_abs_im) ? s2_abs_im : s2_abs_re;
  assign s2_magnitude = s2_larger + (s2_smaller >> 1);

  // Updates of the four previous visits are still unwritten when this
  // visit's read is served: the write of the visit one to four cycles
  // older is requested in the same cycle as this read or later. Each
  // is compared here, two cycles before the update needs the result.
  logic [8:0] s3_field;
  logic       s3_update;
  logic [8:0] s4_field;
  logic       s4_update;
  logic [8:0] u1_field;
  logic       u1_update;
  logic [8:0] u2_field;
  logic       u2_update;
  logic [4:1] s2_match;

  assign s2_match[1] = s2_update & s3_update & (s2_field == s3_field);
  assign s2_match[2] = s2_update & s4_update & (s2_field == s4_field);
  assign s2_match[3] = s2_update & u1_update & (s2_field == u1_field);
  assign s2_match[4] = s2_update & u2_update & (s2_field == u2_field);

  // Youngest match only
  logic [4:1] s2_forward;

  assign s2_forward[1] = s2_match[1];
  assign s2_forward[2] = s2_match[2] & ~s2_match[1];
  assign s2_forward[3] = s2_match[3] & ~|s2_match[2:1];
  assign s2_forward[4] = s2_match[4] & ~|s2_match[3:1];

  // ----------------------------------------------------------------
  // Visit stage 3: scaled target
  // ----------------------------------------------------------------

  logic         s3_start;
  logic         s3_end;
  logic [4:0]   s3_kc;
  logic [4:1]   s3_forward;
  logic [W-1:0] s3_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_update <= 1'b0;
      s3_start  <= 1'b0;
      s3_end    <= 1'b0;
    end else begin
      s3_update <= s2_update;
      s3_start  <= s2_start;
      s3_end    <= s2_end;
    end
    s3_kc        <= s2_kc;
    s3_field     <= s2_field;
    s3_forward   <= s2_forward;
    s3_magnitude <= s2_magnitude;
  end

  // The target 4096 mag is split at the shift into its integer part
  // and the fraction bits that the shift drops.
  logic [31:0] s3_target;
  logic [31:0] s3_target_high;
  logic [14:0] s3_target_fraction;

  assign s3_target          = {{(20-W){1'b0}}, s3_magnitude, 12'd0};
  assign s3_target_high     = s3_target >> learn_shift;
  assign s3_target_fraction = s3_target[14:0] & fraction_mask;

  // ----------------------------------------------------------------
  // Visit stage 4: average update
  // ----------------------------------------------------------------

  logic        s4_start;
  logic        s4_end;
  logic [4:0]  s4_kc;
  logic [4:1]  s4_forward;
  logic [31:0] s4_target_high;
  logic [14:0] s4_target_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
      s4_start  <= 1'b0;
      s4_end    <= 1'b0;
    end else begin
      s4_update <= s3_update;
      s4_start  <= s3_start;
      s4_end    <= s3_end;
    end
    s4_kc              <= s3_kc;
    s4_field           <= s3_field;
    s4_forward         <= s3_forward;
    s4_target_high     <= s3_target_high;
    s4_target_fraction <= s3_target_fraction;
  end

  // Stored average
  logic [63:0] average_data [2];
  logic [63:0] s4_word;
  logic [31:0] s4_stored;

  assign s4_word   = average_data[s4_field[8]];
  assign s4_stored = s4_field[0] ? s4_word[63:32] : s4_word[31:0];

  // Youngest of the stored and the forwarded averages
  logic [31:0] u1_average;
  logic [31:0] u2_average;
  logic [31:0] u3_average;
  logic [31:0] u4_average;
  logic [31:0] s4_average;

  assign s4_average = ({32{s4_forward[1]}} & u1_average)
                    | ({32{s4_forward[2]}} & u2_average)
                    | ({32{s4_forward[3]}} & u3_average)
                    | ({32{s4_forward[4]}} & u4_average)
                    | ({32{~|s4_forward}}  & s4_stored);

  // A + ((T - A) >>> s) is taken as A - (A >> s) + (T >> s), less one
  // where the fraction of A that the shift drops exceeds that of T.
  // This keeps a single carry chain in the one-cycle loop of a field
  // visited in consecutive cycles.
  logic [31:0] s4_average_high;
  logic [14:0] s4_average_fraction;
  logic        s4_borrow;
  logic [31:0] s4_result;

  assign s4_average_high     = s4_average >> learn_shift;
  assign s4_average_fraction = s4_average[14:0] & fraction_mask;
  assign s4_borrow           = s4_target_fraction < s4_average_fraction;
  assign s4_result           = s4_average + ~s4_average_high + s4_target_high + {31'd0, ~s4_borrow};

  // ----------------------------------------------------------------
  // Visit stage 5: write, floor sum, in-flight updates
  // ----------------------------------------------------------------

  logic       u1_start;
  logic       u1_end;
  logic [4:0] u1_kc;

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_update <= 1'b0;
      u1_start  <= 1'b0;
      u1_end    <= 1'b0;
      u2_update <= 1'b0;
    end else begin
      u1_update <= s4_update;
      u1_start  <= s4_start;
      u1_end    <= s4_end;
      u2_update <= u1_update;
    end
    u1_kc      <= s4_kc;
    u1_field   <= s4_field;
    u1_average <= s4_result;
    u2_field   <= u1_field;
    u2_average <= u1_average;
    u3_average <= u2_average;
    u4_average <= u3_average;
  end

  // Column floor: the sum of the frame's updated averages. The sum
  // holds between frames, so the limit (floor times PEAK_RATIO) is
  // ready two cycles after the last update of a frame.
  logic [36:0] floor_sum;
  logic [39:0] floor_limit;

  always_ff @(posedge clk) begin
    floor_sum   <= (u1_start ? 37'd0 : floor_sum) + (u1_update ? {5'd0, u1_average} : 37'd0);
    floor_limit <= floor_sum[36:5] * peak_ratio;
  end

  // ----------------------------------------------------------------
  // Mask rewrite
  // ----------------------------------------------------------------

  // The last visit of frame 0, 16 or 17 to 31 starts the rewrite of
  // the words whose last visit of the tile it was. The words are read
  // again from the next cycle, while the visit read port is idle for
  // the inverse slot, and written to the mask in cycles without a gain
  // read.
  logic       rewrite_start;
  logic       rewrite_active;
  logic [4:0] rewrite_kc;
  logic [4:0] reread_count;
  logic [4:0] return_count;
  logic [4:0] write_count;
  logic [4:0] rewrite_size;
  logic [7:0] rewrite_base;

  assign rewrite_start = u1_end & u1_update & ((u1_kc[3:0] == 4'd0) | (u1_kc[4] & (u1_kc[3:0] != 4'd0)));

  assign rewrite_size = (rewrite_kc[3:0] == 4'd0) ? 5'd8 : 5'd16;
  assign rewrite_base = (rewrite_kc[3:0] == 4'd0) ? {4'd0, rewrite_kc[4], 3'd0} : {4'd0 - rewrite_kc[3:0], 4'd0};

  logic       reread;
  logic [2:0] reread_pipe;
  logic       mask_write;

  assign reread = rewrite_active & (reread_count != rewrite_size);

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_active <= 1'b0;
      reread_count   <= '0;
      write_count    <= '0;
      reread_pipe    <= '0;
    end else begin
      if (rewrite_start)
        rewrite_active <= 1'b1;
      else if (mask_write && write_count + 5'd1 == rewrite_size)
        rewrite_active <= 1'b0;
      if (rewrite_start)
        reread_count <= '0;
      else if (reread)
        reread_count <= reread_count + 5'd1;
      if (rewrite_start)
        write_count <= '0;
      else if (mask_write)
        write_count <= write_count + 5'd1;
      reread_pipe <= {reread_pipe[1:0], reread};
    end
    if (rewrite_start)
      rewrite_kc <= u1_kc;
  end

  always_ff @(posedge clk) begin
    if (rst || rewrite_start)
      return_count <= '0;
    else if (reread_pipe[2])
      return_count <= return_count + 5'd1;
  end

  // Peak rule on both fields of a returned word
  logic [63:0] reread_word;
  logic [31:0] reread_high;
  logic [31:0] reread_low;
  logic [1:0]  reread_peak;

  assign reread_word    = average_data[rewrite_base[7]];
  assign reread_high    = reread_word[63:32];
  assign reread_low     = reread_word[31:0];
  assign reread_peak[1] = ({6'd0, reread_high, 2'd0} > floor_limit) && (reread_high[31:12] > {4'd0, peak_min});
  assign reread_peak[0] = ({6'd0, reread_low, 2'd0} > floor_limit) && (reread_low[31:12] > {4'd0, peak_min});

  logic        peak_clk;
  logic [31:0] peak_flags;

  sfd_clock_gate u_peak_gate (
    .clk     (clk),
    .en      (reread_pipe[2] | rst),
    .test_en (test_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    for (int word = 0; word < 16; word++)
      if (return_count[3:0] == 4'(word))
        peak_flags[2*word +: 2] <= reread_peak;
  end

  // The notch gain is held for the writes, which can last past the
  // first visit of the next tile when gain reads take the port.
  logic        notch_clk;
  logic [15:0] rewrite_notch;

  sfd_clock_gate u_notch_gate (
    .clk     (clk),
    .en      (rewrite_start | rst),
    .test_en (test_en),
    .gclk    (notch_clk)
  );

  always_ff @(posedge notch_clk)
    rewrite_notch <= notch_gain;

  logic        write_ready;
  logic [1:0]  write_peak;
  logic [31:0] write_gains;

  assign write_ready = rewrite_active & (write_count != return_count);
  assign write_peak  = peak_flags[2*write_count[3:0] +: 2];
  assign write_gains = {write_peak[1] ? rewrite_notch : sfd_pkg::GAIN_UNITY,
                        write_peak[0] ? rewrite_notch : sfd_pkg::GAIN_UNITY};

  // ----------------------------------------------------------------
  // Average memories
  // ----------------------------------------------------------------

  // Word address bit 7 selects the macro, so each macro holds eight
  // columns of the map and a rewrite group lies in one macro.
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic        write_high;
  logic        write_request;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_address  = reread ? rewrite_base | {3'd0, reread_count} : s1_address;
  assign write_request = init_write | u1_update;
  assign write_address = init_write ? init_count : u1_field[8:1];
  assign write_high    = u1_field[0];
  assign write_data    = init_write ? 64'd0 : {u1_average, u1_average};
  assign write_mask    = init_write ? {64{1'b1}} : {{32{write_high}}, {32{~write_high}}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_average
    sfd_rf_128x64 u_memory (
      .clk     (clk),
`ifdef SFD_GATED_WRAPPERS
      .rst     (rst),
      .test_en (test_en),
`endif
      .rd_req  ((s1_update | reread) & (read_address[7] == 1'(bank))),
      .rd_addr (read_address[6:0]),
      .rd_data (average_data[bank]),
      .wr_req  (write_request & (write_address[7] == 1'(bank))),
      .wr_addr (write_address[6:0]),
      .wr_data (write_data),
      .wr_mask (write_mask)
    );
  end

  // ----------------------------------------------------------------
  // Gain requests
  // ----------------------------------------------------------------

  // Request register, mask read, three cycles in the wrapper, output
  // register
  localparam int GAIN_STAGES = 5;

  if (GAIN_STAGES != sfd_pkg::GAIN_LATENCY) begin : g_gain_latency
    $error("sfd_peak_tracker answers gains after %0d cycles, not GAIN_LATENCY", GAIN_STAGES);
  end

  logic       g1_req;
  logic [4:0] g1_kr;
  logic [4:0] g1_kc;

  always_ff @(posedge clk) begin
    if (rst)
      g1_req <= 1'b0;
    else
      g1_req <= gain_req;
    g1_kr <= gain_kr;
    g1_kc <= gain_kc;
  end

  logic [7:0] g1_address;
  logic       g1_high;

  sfd_tracker_map u_gain_map (
    .kr      (g1_kr),
    .kc      (g1_kc),
    .address (g1_address),
    .high    (g1_high),
    /* verilator lint_off PINCONNECTEMPTY */
    .tracked ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The second bin of a pair takes the word that the first one read.
  // The wrapper holds read data until the next read returns, which is
  // one cycle after this answer is taken at the earliest.
  logic        g2_req;
  logic [7:0]  g2_address;
  logic        g1_read;
  logic [4:2]  gain_high;
  logic [31:0] mask_data;

  assign g1_read = g1_req & ~(g2_req & (g2_address == g1_address));

  always_ff @(posedge clk) begin
    if (rst)
      g2_req <= 1'b0;
    else
      g2_req <= g1_req;
    g2_address <= g1_address;
    gain_high  <= {gain_high[3:2], g1_high};
    gain       <= gain_high[4] ? mask_data[31:16] : mask_data[15:0];
  end

  // ----------------------------------------------------------------
  // Mask memory
  // ----------------------------------------------------------------

  logic        mask_request;
  logic        mask_we;
  logic [7:0]  mask_address;
  logic [31:0] mask_wdata;

  assign mask_write = ~init_busy & ~g1_read & write_ready;

  always_comb begin
    mask_request = 1'b1;
    mask_we      = 1'b1;
    mask_address = init_count;
    mask_wdata   = {sfd_pkg::GAIN_UNITY, sfd_pkg::GAIN_UNITY};
    if (init_busy) begin
      mask_request = init_write;
    end else if (g1_read) begin
      mask_we      = 1'b0;
      mask_address = g1_address;
    end else begin
      mask_request = mask_write;
      mask_address = rewrite_base | {3'd0, write_count};
      mask_wdata   = write_gains;
    end
  end

  sfd_sram_256x32 u_mask (
    .clk   (clk),
`ifdef SFD_GATED_WRAPPERS
    .rst     (rst),
    .test_en (test_en),
`endif
    .req   (mask_request),
    .we    (mask_we),
    .addr  (mask_address),
    .wdata (mask_wdata),
    .rdata (mask_data)
  );

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  logic [7:0] group_mask;
  logic       gain_read_late;

  assign group_mask     = (rewrite_size == 5'd16) ? 8'hf0 : 8'hf8;
  assign gain_read_late = rewrite_active & ((g1_address & group_mask) == rewrite_base)
                        & ({1'b0, g1_address[3:0] & ~group_mask[3:0]} < write_count);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s1_update && reread))
        else $error("visit read during a mask rewrite");
      assert (!(settings_load && (reread || (reread_pipe != 3'd0))))
        else $error("tile settings replaced while the peak rule still needs them");
      assert (!(rewrite_start && rewrite_active))
        else $error("mask rewrite started before the previous one ended");
      assert (!(init_busy && (visit_valid || gain_req)))
        else $error("visit or gain request during initialization");
      assert (!(g1_read && gain_read_late))
        else $error("gain read of a word already rewritten for the next tile");
    end
  end

endmodule
