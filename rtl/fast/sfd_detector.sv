// ==================================================================
// sfd_detector.sv : residual hits, thresholds and defect records
// ==================================================================

module sfd_detector #(
  parameter int W = sfd_pkg::TRANSFORM_WIDTH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                res_valid,
  input  logic [4:0]          res_x,
  input  logic [4:0]          res_y,
  input  logic signed [W-1:0] res_value,
  input  logic                res_last,
  input  sfd_pkg::tile_t      res_tile,
  output logic                push_valid,
  output logic [1:0]          push_kind,
  output logic [2:0]          push_col,
  output logic [12:0]         push_row,
  output logic [45:0]         push_data
);

  localparam int          LAST_COORDINATE = 23;
  localparam logic [15:0] THRESHOLD_RESET = 16'd256;

  // ----------------------------------------------------------------
  // Stepped thresholds
  // ----------------------------------------------------------------

  logic [15:0] stepped [sfd_pkg::TILE_COLUMNS];
  logic        tile_end;
  logic [2:0]  tile_col;
  logic [15:0] stepped_next;

  for (genvar c = 0; c < sfd_pkg::TILE_COLUMNS; c++) begin : g_stepped
    logic        stepped_clk;
    logic [15:0] value;

    sfd_clock_gate u_stepped_gate (
      .clk     (clk),
      .en      (rst || (tile_end && tile_col == 3'(c))),
      .test_en (test_en),
      .gclk    (stepped_clk)
    );

    always_ff @(posedge stepped_clk) begin
      if (rst)
        value <= THRESHOLD_RESET;
      else
        value <= stepped_next;
    end

    assign stepped[c] = value;
  end

  // ----------------------------------------------------------------
  // Threshold of the arriving tile
  // ----------------------------------------------------------------

  logic [15:0] arriving_threshold;
  logic        arriving_diag;

  always_comb begin
    arriving_threshold = THRESHOLD_RESET;
    arriving_diag      = 1'b0;
    for (int c = 0; c < sfd_pkg::TILE_COLUMNS; c++) begin
      if (res_tile.col == 3'(c)) begin
        arriving_threshold = res_tile.settings.thr_written[c] ? res_tile.settings.threshold[c] : stepped[c];
        arriving_diag      = res_tile.settings.diag && res_tile.settings.diag_select[c];
      end
    end
  end

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic input_clk;

  sfd_clock_gate u_input_gate (
    .clk     (clk),
    .en      (res_valid),
    .test_en (test_en),
    .gclk    (input_clk)
  );

  logic                in_valid;
  logic [4:0]          in_x;
  logic [4:0]          in_y;
  logic signed [W-1:0] in_value;
  logic                in_last;

  logic [12:0]         tile_row;
  logic [15:0]         tile_threshold;
  logic                tile_diag;
  logic [9:0]          tile_hit_low;
  logic [9:0]          tile_hit_high;
  logic [15:0]         tile_thr_min;
  logic [15:0]         tile_thr_max;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= res_valid;
  end

  // The descriptor is only valid while the tile's pixels arrive, so
  // the fields that the readout needs are kept here.
  always_ff @(posedge input_clk) begin
    in_x           <= res_x;
    in_y           <= res_y;
    in_value       <= res_value;
    in_last        <= res_last;
    tile_col       <= res_tile.col;
    tile_row       <= res_tile.row;
    tile_threshold <= arriving_threshold;
    tile_diag      <= arriving_diag;
    tile_hit_low   <= res_tile.settings.hit_low;
    tile_hit_high  <= res_tile.settings.hit_high;
    tile_thr_min   <= res_tile.settings.thr_min;
    tile_thr_max   <= res_tile.settings.thr_max;
  end

  // ----------------------------------------------------------------
  // Hit test
  // ----------------------------------------------------------------

  // The negation of -2^(W-1) wraps to 2^(W-1), which is the right
  // magnitude once read as unsigned.
  logic [W-1:0] magnitude_narrow;
  logic [15:0]  magnitude;
  logic         hit;

  assign magnitude_narrow = in_value[W-1] ? W'(-in_value) : W'(in_value);
  assign magnitude        = 16'(magnitude_narrow);
  assign hit              = magnitude > tile_threshold;

  // ----------------------------------------------------------------
  // Clustering
  // ----------------------------------------------------------------

  logic        flushing;
  logic [15:0] pending;
  logic [3:0]  pending_index;
  logic [45:0] cluster_data;
  logic [15:0] roots;
  logic        overflow;
  logic        clear;

  sfd_detector_cluster u_cluster (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .pixel_valid     (in_valid),
    .pixel_x         (in_x),
    .pixel_y         (in_y),
    .pixel_hit       (hit),
    .pixel_magnitude (magnitude),
    .pixel_last      (in_last),
    .clear           (clear),
    .read_enable     (flushing),
    .read_index      (pending_index),
    .read_data       (cluster_data),
    .roots           (roots),
    .overflow        (overflow),
    .tile_end        (tile_end)
  );

  // ----------------------------------------------------------------
  // Hit count
  // ----------------------------------------------------------------

  // Each hit is counted one cycle after its test, so that the compare
  // ends at a register instead of a clock gate enable. The last hit of
  // a tile still reaches the count at the edge where tile_end rises.
  logic       count_clk;
  logic       count_hit;
  logic [9:0] hits;

  always_ff @(posedge clk) begin
    if (rst)
      count_hit <= 1'b0;
    else
      count_hit <= in_valid && hit;
  end

  sfd_clock_gate u_count_gate (
    .clk     (clk),
    .en      (rst || clear || count_hit),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || clear)
      hits <= 10'd0;
    else
      hits <= hits + 10'd1;
  end

  // ----------------------------------------------------------------
  // Threshold step
  // ----------------------------------------------------------------

  logic [16:0] doubled;
  logic [15:0] halved;
  logic [15:0] raised;
  logic [15:0] lowered;

  assign doubled = {tile_threshold, 1'b0};
  assign halved  = tile_threshold >> 1;
  assign raised  = doubled > {1'b0, tile_thr_max} ? tile_thr_max : doubled[15:0];
  assign lowered = halved < tile_thr_min ? tile_thr_min : halved;

  always_comb begin
    if (hits > tile_hit_high)
      stepped_next = raised;
    else if (hits < tile_hit_low)
      stepped_next = lowered;
    else
      stepped_next = tile_threshold;
  end

  logic [15:0] status_threshold;

  always_comb begin
    status_threshold = THRESHOLD_RESET;
    for (int c = 0; c < sfd_pkg::TILE_COLUMNS; c++)
      if (tile_col == 3'(c))
        status_threshold = stepped[c];
  end

  // ----------------------------------------------------------------
  // Record readout
  // ----------------------------------------------------------------

  // One defect record per root in label order, then the status record,
  // which also clears the table for the next tile. The lowest pending
  // label is found a cycle ahead and registered with pending, so that
  // the record read starts from registers.
  logic        pending_clk;
  logic        pending_any;
  logic [15:0] next_pending;
  logic [3:0]  next_index;

  assign clear = flushing && !pending_any;

  always_comb begin
    next_pending = pending;
    next_pending[pending_index] = 1'b0;
    if (tile_end)
      next_pending = roots;
  end

  always_comb begin
    next_index = 4'd0;
    for (int l = 15; l >= 0; l--)
      if (next_pending[l])
        next_index = 4'(l);
  end

  // pending needs no reset, because it is loaded at every tile end
  // and read only while flushing.
  sfd_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (tile_end || flushing),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending       <= next_pending;
    pending_index <= next_index;
    pending_any   <= |next_pending;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      flushing <= 1'b0;
    else if (tile_end)
      flushing <= 1'b1;
  end

  // ----------------------------------------------------------------
  // Residual readout
  // ----------------------------------------------------------------

  logic                even_clk;
  logic signed [W-1:0] even_value;
  logic                residual_push;

  assign residual_push = in_valid && in_x[0] && tile_diag;

  sfd_clock_gate u_even_gate (
    .clk     (clk),
    .en      (in_valid && !in_x[0]),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk)
    even_value <= in_value;

  // ----------------------------------------------------------------
  // Push register
  // ----------------------------------------------------------------

  logic        push_clk;
  logic        push_now;
  logic [1:0]  next_kind;
  logic [45:0] next_data;

  assign push_now = residual_push || flushing;

  always_comb begin
    if (residual_push) begin
      next_kind = sfd_pkg::KIND_RESIDUAL;
      next_data = {in_y, in_x[4:1], 1'b0, 16'(even_value), 16'(in_value), 4'd0};
    end else if (pending_any) begin
      next_kind = sfd_pkg::KIND_DEFECT;
      next_data = cluster_data;
    end else begin
      next_kind = sfd_pkg::KIND_STATUS;
      next_data = {hits, status_threshold, 16'd0, overflow, 3'd0};
    end
  end

  sfd_clock_gate u_push_gate (
    .clk     (clk),
    .en      (push_now),
    .test_en (test_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      push_valid <= 1'b0;
    else
      push_valid <= push_now;
  end

  always_ff @(posedge push_clk) begin
    push_kind <= next_kind;
    push_col  <= tile_col;
    push_row  <= tile_row;
    push_data <= next_data;
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // The table is cleared only by the status record, so the next tile
  // must not start before its readout ends.
  logic busy;

  always_ff @(posedge clk) begin
    if (rst || clear)
      busy <= 1'b0;
    else if (res_valid && res_last)
      busy <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && res_valid) begin
      assert (res_tile.valid)
        else $error("residual pixel of an empty tile");
      assert (!in_valid)
        else $error("residual pixels in consecutive cycles");
      assert (!busy)
        else $error("residual pixel during the readout of the previous tile");
      assert (res_last == (res_x == 5'(LAST_COORDINATE) && res_y == 5'(LAST_COORDINATE)))
        else $error("res_last away from pixel (23, 23)");
      if (res_x != 5'd0 || res_y != 5'd0) begin
        assert (!in_last)
          else $error("tile does not start at pixel (0, 0)");
        if (in_x == 5'(LAST_COORDINATE))
          assert (res_x == 5'd0 && res_y == in_y + 5'd1)
            else $error("residual pixels out of raster order");
        else
          assert (res_x == in_x + 5'd1 && res_y == in_y)
            else $error("residual pixels out of raster order");
      end
    end
  end

endmodule
