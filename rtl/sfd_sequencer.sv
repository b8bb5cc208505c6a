// ==================================================================
// sfd_sequencer.sv : tile period, tile order and swath end
// ==================================================================

module sfd_sequencer
  import sfd_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,

  input  logic       init_busy,
  input  logic       pix_req,
  input  logic [6:0] lines_ahead,
  input  settings_t  settings,

  output logic       period_start,
  output tile_t      tile_rowf,
  output tile_t      tile_col,
  output tile_t      tile_rowi,

  output logic       row_begin,
  output logic       row_release,
  output logic       swath_reset
);

  // The next tile is chosen four cycles before the period ends. A first
  // tile of a row signals row_begin in the next cycle, the configuration
  // applies its pending row one cycle later, and the settings are taken
  // into the descriptor at the period boundary.
  localparam logic [10:0] DECIDE_CYCLE = 11'(TILE_PERIOD - 4);
  localparam logic [10:0] LAST_CYCLE   = 11'(TILE_PERIOD - 1);

  // ----------------------------------------------------------------
  // Tile period
  // ----------------------------------------------------------------

  logic        running;
  logic [10:0] cycle;
  logic        decide;
  logic        load;

  assign decide = running & (cycle == DECIDE_CYCLE);
  assign load   = running ? (cycle == LAST_CYCLE) : ~init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      cycle        <= '0;
      period_start <= 1'b0;
    end else begin
      if (~running) begin
        running <= ~init_busy;
        cycle   <= '0;
      end else begin
        cycle <= cycle + 11'd1;
      end
      period_start <= load;
    end
  end

  // ----------------------------------------------------------------
  // Tile order and validity
  // ----------------------------------------------------------------

  // A first tile needs the 32 lines of its row beyond the row released
  // at this period end, if any. Later tiles of a begun row are valid,
  // since the row keeps its lines until its last tile has been read.
  logic [12:0] next_row;
  logic [2:0]  next_col;
  logic        next_valid;
  logic [12:0] pointer_row;
  logic [2:0]  pointer_col;
  logic        row_open;
  logic        releasing;
  logic        lines_ready;
  logic        stop;
  logic        tile_valid;
  logic        ending;
  logic        end_pending;
  logic        swath_done;

  assign row_open    = pointer_col != 3'd0;
  assign releasing   = tile_rowf.valid & (tile_rowf.col == 3'd4);
  assign lines_ready = lines_ahead >= (releasing ? 7'd56 : 7'd32);
  assign stop        = swath_reset & ~row_open;
  assign tile_valid  = ~stop & (row_open | lines_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_row <= '0;
      pointer_col <= '0;
      next_row    <= '0;
      next_col    <= '0;
      next_valid  <= 1'b0;
      row_begin   <= 1'b0;
    end else begin
      row_begin <= decide & tile_valid & ~row_open;
      if (decide) begin
        next_row   <= pointer_row;
        next_col   <= pointer_col;
        next_valid <= tile_valid;
        if (stop) begin
          pointer_row <= '0;
        end else if (tile_valid) begin
          if (pointer_col == 3'(TILE_COLUMNS - 1)) begin
            pointer_col <= '0;
            pointer_row <= pointer_row + 13'd1;
          end else begin
            pointer_col <= pointer_col + 3'd1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Swath end after a pixel reset
  // ----------------------------------------------------------------

  // The row in progress runs to its last tile. The decision after it finds
  // no open row and ends the swath at the next period boundary, when every
  // strip read of that row has been issued. Before the first period
  // nothing is in flight and the swath ends at once.
  always_ff @(posedge clk) begin
    if (rst | (ending & swath_done & ~pix_req)) begin
      ending      <= 1'b0;
      end_pending <= 1'b0;
      swath_done  <= 1'b0;
    end else if (swath_reset) begin
      ending <= 1'b1;
      if (decide & stop)
        end_pending <= 1'b1;
      else if (load)
        end_pending <= 1'b0;
      if ((load & end_pending) | ~running)
        swath_done <= 1'b1;
    end
  end

  assign swath_reset = ending | pix_req;

  // ----------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------

  // The descriptors also load in every cycle before the first period, so
  // that they hold known values from the end of a core reset on.
  tile_t descriptor_next;
  logic  descriptor_clk;

  always_comb begin
    descriptor_next.valid    = next_valid;
    descriptor_next.row      = next_row;
    descriptor_next.col      = next_col;
    descriptor_next.settings = settings;
  end

  sfd_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (rst | load | ~running),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    tile_rowf <= descriptor_next;
    tile_col  <= tile_rowf;
    tile_rowi <= tile_col;
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_release <= 1'b0;
    else
      row_release <= load & releasing;
  end

endmodule
