// ==================================================================
// sfd_detector_cluster.sv : 8-connected labelling of the hit window
// ==================================================================

module sfd_detector_cluster (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        pixel_valid,
  input  logic [4:0]  pixel_x,
  input  logic [4:0]  pixel_y,
  input  logic        pixel_hit,
  input  logic [15:0] pixel_magnitude,
  input  logic        pixel_last,
  input  logic        clear,
  input  logic        read_enable,
  input  logic [3:0]  read_index,
  output logic [45:0] read_data,
  output logic [15:0] roots,
  output logic        overflow,
  output logic        tile_end
);

  localparam int LABELS      = 16;
  localparam int LINE_LENGTH = 25;
  localparam int LAST_COLUMN = 23;

  // Field order is the body of a defect record.
  typedef struct packed {
    logic [4:0]  x_min;
    logic [4:0]  x_max;
    logic [4:0]  y_min;
    logic [4:0]  y_max;
    logic [9:0]  count;
    logic [15:0] peak;
  } cluster_t;

  // A cluster as the decision stage reads it, without y_max
  typedef struct packed {
    logic [4:0]  x_min;
    logic [4:0]  x_max;
    logic [4:0]  y_min;
    logic [9:0]  count;
    logic [15:0] peak;
  } summary_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] index;
  } label_t;

  // An absent cluster, neutral for every field of a merge
  localparam summary_t EMPTY = '{
    x_min: 5'd31,
    x_max: 5'd0,
    y_min: 5'd31,
    count: 10'd0,
    peak:  16'd0
  };

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  // line[0] holds (y, x-1), line[22] (y-1, x+1), line[23] (y-1, x) and
  // line[24] (y-1, x-1) for the pixel in the lookup stage. Each entry
  // holds the current root of its pixel, not its label, because every
  // merge rewrites the losing root in the line at the same edge. The
  // valid bits are cleared at the end of a tile, and the window's side
  // edges are applied when the deciding pixel writes them, so the
  // lookup needs neither coordinates nor an alias read.
  label_t      line [LINE_LENGTH];
  logic        left_valid;
  logic        upper_right_valid;
  logic [15:0] merged;
  cluster_t    entry [LABELS];
  logic [4:0]  allocated;

  // ----------------------------------------------------------------
  // Neighbour lookup
  // ----------------------------------------------------------------

  logic upper_left_valid;
  logic upper_valid;

  assign upper_left_valid = line[24].valid;
  assign upper_valid      = line[23].valid;

  // The left, upper-left and upper neighbours touch one another, so
  // any of them that is labelled has the same root. Only the
  // upper-right one can bring a second root.
  logic       group_valid;
  logic [3:0] root_a;
  logic [3:0] root_b;

  always_comb begin
    group_valid = 1'b1;
    root_a      = 4'd0;
    if (upper_valid)
      root_a = line[23].index;
    else if (left_valid)
      root_a = line[0].index;
    else if (upper_left_valid)
      root_a = line[24].index;
    else
      group_valid = 1'b0;
  end

  assign root_b = line[22].index;

  logic       same_root;
  logic       b_distinct;
  logic       merge;
  logic       joins;
  logic [3:0] winner;
  logic [3:0] loser;

  assign same_root  = group_valid && root_a == root_b;
  assign b_distinct = upper_right_valid && !same_root;
  assign merge      = group_valid && b_distinct;
  assign joins      = group_valid || upper_right_valid;

  always_comb begin
    loser = root_b;
    if (merge) begin
      winner = root_a < root_b ? root_a : root_b;
      loser  = root_a < root_b ? root_b : root_a;
    end else if (group_valid) begin
      winner = root_a;
    end else begin
      winner = root_b;
    end
  end

  // Read port B also serves the record readout at the end of a tile,
  // when no pixel is in the pipeline. Port B has the shorter index
  // path, which the readout adds to.
  logic [3:0] index_b;
  summary_t   entry_a;
  cluster_t   entry_b;
  summary_t   part_a;
  summary_t   part_b;

  assign index_b   = read_enable ? read_index : root_b;
  assign entry_a   = '{entry[root_a].x_min, entry[root_a].x_max, entry[root_a].y_min, entry[root_a].count, entry[root_a].peak};
  assign entry_b   = entry[index_b];
  assign read_data = entry_b;

  always_comb begin
    part_a = EMPTY;
    part_b = EMPTY;
    if (group_valid)
      part_a = entry_a;
    if (b_distinct)
      part_b = '{entry_b.x_min, entry_b.x_max, entry_b.y_min, entry_b.count, entry_b.peak};
  end

  // ----------------------------------------------------------------
  // Lookup register
  // ----------------------------------------------------------------

  logic stage_clk;

  sfd_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (pixel_valid),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  logic        decide_valid;
  logic        decide_hit;
  logic        decide_last;
  logic [4:0]  decide_x;
  logic [4:0]  decide_y;
  logic [15:0] decide_magnitude;
  logic        decide_join;
  logic        decide_merge;
  logic [3:0]  decide_winner;
  logic [3:0]  decide_loser;
  summary_t    decide_a;
  summary_t    decide_b;

  always_ff @(posedge clk) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= pixel_valid;
  end

  always_ff @(posedge stage_clk) begin
    decide_hit       <= pixel_hit;
    decide_last      <= pixel_last;
    decide_x         <= pixel_x;
    decide_y         <= pixel_y;
    decide_magnitude <= pixel_magnitude;
    decide_join      <= joins;
    decide_merge     <= merge;
    decide_winner    <= winner;
    decide_loser     <= loser;
    decide_a         <= part_a;
    decide_b         <= part_b;
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------

  logic       full;
  logic       accept;
  logic       start_new;
  logic       merge_now;
  logic       overflow_now;
  logic [3:0] target;

  assign full         = allocated[4];
  assign accept       = decide_valid && decide_hit && (decide_join || !full);
  assign start_new    = decide_valid && decide_hit && !decide_join && !full;
  assign merge_now    = decide_valid && decide_hit && decide_merge;
  assign overflow_now = decide_valid && decide_hit && !decide_join && full;
  assign target       = decide_join ? decide_winner : allocated[3:0];

  // Raster order puts the new pixel at or below every pixel already
  // in the cluster, so y_max needs no compare.
  cluster_t combined;

  always_comb begin
    combined.x_min = decide_x;
    if (decide_a.x_min < combined.x_min)
      combined.x_min = decide_a.x_min;
    if (decide_b.x_min < combined.x_min)
      combined.x_min = decide_b.x_min;

    combined.x_max = decide_x;
    if (decide_a.x_max > combined.x_max)
      combined.x_max = decide_a.x_max;
    if (decide_b.x_max > combined.x_max)
      combined.x_max = decide_b.x_max;

    combined.y_min = decide_y;
    if (decide_a.y_min < combined.y_min)
      combined.y_min = decide_a.y_min;
    if (decide_b.y_min < combined.y_min)
      combined.y_min = decide_b.y_min;

    combined.y_max = decide_y;
    combined.count = decide_a.count + decide_b.count + 10'd1;
  end

  // Three compares side by side instead of a chain of two
  logic a_over_b;
  logic a_over_pixel;
  logic b_over_pixel;

  assign a_over_b     = decide_a.peak >= decide_b.peak;
  assign a_over_pixel = decide_a.peak >= decide_magnitude;
  assign b_over_pixel = decide_b.peak >= decide_magnitude;

  always_comb begin
    if (a_over_b && a_over_pixel)
      combined.peak = decide_a.peak;
    else if (!a_over_b && b_over_pixel)
      combined.peak = decide_b.peak;
    else
      combined.peak = decide_magnitude;
  end

  // ----------------------------------------------------------------
  // Cluster entries
  // ----------------------------------------------------------------

  for (genvar l = 0; l < LABELS; l++) begin : g_entry
    logic     entry_clk;
    logic     entry_write;
    cluster_t value;

    assign entry_write = accept && target == 4'(l);

    sfd_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= combined;

    assign entry[l] = value;
  end

  // ----------------------------------------------------------------
  // Merged labels
  // ----------------------------------------------------------------

  // A merge always keeps the lower root, so a label stays a root until
  // it loses a merge once.
  logic merged_clk;

  sfd_clock_gate u_merged_gate (
    .clk     (clk),
    .en      (rst || clear || merge_now),
    .test_en (test_en),
    .gclk    (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    if (rst || clear)
      merged <= 16'd0;
    else
      merged[decide_loser] <= 1'b1;
  end

  // ----------------------------------------------------------------
  // Allocation and overflow
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      allocated <= 5'd0;
      overflow  <= 1'b0;
      tile_end  <= 1'b0;
    end else begin
      if (start_new)
        allocated <= allocated + 5'd1;
      if (overflow_now)
        overflow <= 1'b1;
      tile_end <= decide_valid && decide_last;
    end
  end

  for (genvar l = 0; l < LABELS; l++) begin : g_root
    assign roots[l] = !merged[l] && 5'(l) < allocated;
  end

  // ----------------------------------------------------------------
  // Line buffer
  // ----------------------------------------------------------------

  logic line_clk;

  sfd_clock_gate u_line_gate (
    .clk     (clk),
    .en      (rst || decide_valid),
    .test_en (test_en),
    .gclk    (line_clk)
  );

  // The next pixel follows in raster order, so it has no left or
  // upper-left neighbour after a pixel in the last column, and no
  // upper-right one after a pixel in the column before it. Its upper
  // neighbours in the first line of a tile are cleared by the tile end.
  always_ff @(posedge line_clk) begin
    line[0].index <= target;
    for (int i = 1; i < LINE_LENGTH; i++) begin
      if (merge_now && line[i-1].index == decide_loser)
        line[i].index <= decide_winner;
      else
        line[i].index <= line[i-1].index;
    end

    if (rst || decide_last) begin
      for (int i = 0; i < LINE_LENGTH; i++)
        line[i].valid <= 1'b0;
      left_valid        <= 1'b0;
      upper_right_valid <= 1'b0;
    end else begin
      line[0].valid <= accept;
      for (int i = 1; i < LINE_LENGTH - 1; i++)
        line[i].valid <= line[i-1].valid;
      line[24].valid    <= line[23].valid && decide_x != 5'(LAST_COLUMN);
      left_valid        <= accept && decide_x != 5'(LAST_COLUMN);
      upper_right_valid <= line[21].valid && decide_x != 5'(LAST_COLUMN - 1);
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && pixel_valid) begin
      assert (!decide_valid)
        else $error("pixels in consecutive cycles");
      if (left_valid && upper_valid)
        assert (line[0].index == line[23].index)
          else $error("left and upper neighbours have different roots");
      if (left_valid && upper_left_valid)
        assert (line[0].index == line[24].index)
          else $error("left and upper-left neighbours have different roots");
      if (upper_left_valid && upper_valid)
        assert (line[24].index == line[23].index)
          else $error("upper-left and upper neighbours have different roots");
      if (group_valid)
        assert (!merged[root_a])
          else $error("neighbour root already merged");
      if (upper_right_valid)
        assert (!merged[root_b])
          else $error("upper-right root already merged");
      if (left_valid || upper_left_valid)
        assert (pixel_x != 5'd0)
          else $error("left neighbour across the window edge");
      if (upper_valid || upper_left_valid || upper_right_valid)
        assert (pixel_y != 5'd0)
          else $error("upper neighbour across the window edge");
      if (upper_right_valid)
        assert (pixel_x != 5'(LAST_COLUMN))
          else $error("upper-right neighbour across the window edge");
    end
  end

endmodule
