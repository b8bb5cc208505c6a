// ==================================================================
// sfd_top.sv : spatial-filter defect detector channel
// ==================================================================

module sfd_top
  import sfd_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,

  input  logic [63:0]  pixel_data,
  input  logic         pixel_cfg,
  input  logic         pixel_last,
  input  logic         pixel_valid,
  output logic         pixel_ready,

  output logic [63:0]  defect_data,
  output logic         defect_valid,
  input  logic         defect_ready,

  input  logic [255:0] cap_in_data,
  input  logic         cap_in_valid,
  output logic [255:0] cap_out_data,
  output logic         cap_out_valid,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int W = TRANSFORM_WIDTH;

  // The chains are stitched into the placed netlist
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic pix_req_pix;
  logic core_req_pix;
  logic fifo_write_rst;
  logic pix_req_core;
  logic rst_core;
  logic fifo_read_rst;
  logic fifo_read_block;
  logic port_hold;

  sfd_reset_ctrl u_reset (
    .clk             (clk_core),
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

  // ----------------------------------------------------------------
  // Pixel input and configuration
  // ----------------------------------------------------------------

  logic        init_busy;
  logic        swath_reset;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_cfg;
  logic        head_last;
  logic        head_pop;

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
    .clk         (clk_core),
    .read_rst    (fifo_read_rst),
    .read_block  (fifo_read_block),
    .core_busy   (init_busy | swath_reset),
    .test_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_cfg    (head_cfg),
    .head_last   (head_last),
    .head_pop    (head_pop)
  );

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ready;
  logic        row_begin;
  settings_t   settings;

  sfd_config u_config (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_en     (scan_en),
    .in_valid    (head_valid),
    .in_data     (head_data),
    .in_cfg      (head_cfg),
    .in_last     (head_last),
    .in_pop      (head_pop),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .row_begin   (row_begin),
    .swath_reset (swath_reset),
    .settings    (settings)
  );

  // ----------------------------------------------------------------
  // Strip buffer and sequencer
  // ----------------------------------------------------------------

  logic        row_release;
  logic [6:0]  lines_ahead;
  logic        strip_rd_req;
  logic [5:0]  strip_rd_slot;
  logic [4:0]  strip_rd_beat;
  logic [63:0] strip_rd_data;

  sfd_strip_buffer u_strip (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_en       (scan_en),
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

  logic  period_start;
  tile_t tile_rowf;
  tile_t tile_col;
  tile_t tile_rowi;

  sfd_sequencer u_sequencer (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_en      (scan_en),
    .init_busy    (init_busy),
    .pix_req      (pix_req_core),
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
  // Row engine and transposes
  // ----------------------------------------------------------------

  logic                a_wr_req;
  logic                a_wr_first;
  logic [2*W-1:0]      a_wr_data;
  logic                a_rd_req;
  logic                a_rd_first;
  logic [2*W-1:0]      a_rd_data;
  logic                b_wr_req;
  logic                b_wr_first;
  logic [2*W-1:0]      b_wr_data;
  logic                b_rd_req;
  logic                b_rd_first;
  logic [2*W-1:0]      b_rd_data;
  logic                res_valid;
  logic [4:0]          res_x;
  logic [4:0]          res_y;
  logic signed [W-1:0] res_value;
  logic                res_last;
  tile_t               res_tile;

  sfd_row_engine #(
    .W (W)
  ) u_row (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_en       (scan_en),
    .period_start  (period_start),
    .tile_rowf     (tile_rowf),
    .tile_rowi     (tile_rowi),
    .strip_rd_req  (strip_rd_req),
    .strip_rd_slot (strip_rd_slot),
    .strip_rd_beat (strip_rd_beat),
    .strip_rd_data (strip_rd_data),
    .a_wr_req      (a_wr_req),
    .a_wr_first    (a_wr_first),
    .a_wr_data     (a_wr_data),
    .b_rd_req      (b_rd_req),
    .b_rd_first    (b_rd_first),
    .b_rd_data     (b_rd_data),
    .res_valid     (res_valid),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_value     (res_value),
    .res_last      (res_last),
    .res_tile      (res_tile)
  );

  sfd_transpose #(
    .W (W)
  ) u_transpose_a (
    .clk      (clk_core),
    .rst      (rst_core),
    .test_en  (scan_en),
    .rd_req   (a_rd_req),
    .rd_first (a_rd_first),
    .rd_data  (a_rd_data),
    .wr_req   (a_wr_req),
    .wr_first (a_wr_first),
    .wr_data  (a_wr_data)
  );

  sfd_transpose #(
    .W (W)
  ) u_transpose_b (
    .clk      (clk_core),
    .rst      (rst_core),
    .test_en  (scan_en),
    .rd_req   (b_rd_req),
    .rd_first (b_rd_first),
    .rd_data  (b_rd_data),
    .wr_req   (b_wr_req),
    .wr_first (b_wr_first),
    .wr_data  (b_wr_data)
  );

  // ----------------------------------------------------------------
  // Column engine and peak tracker
  // ----------------------------------------------------------------

  logic         visit_valid;
  logic         visit_first;
  logic [4:0]   visit_kr;
  logic [4:0]   visit_kc;
  logic [W-1:0] visit_re;
  logic [W-1:0] visit_im;
  tile_t        visit_tile;
  logic         gain_req;
  logic [4:0]   gain_kr;
  logic [4:0]   gain_kc;
  logic [15:0]  gain;

  sfd_column_engine #(
    .W (W)
  ) u_column (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_en      (scan_en),
    .period_start (period_start),
    .tile_col     (tile_col),
    .a_rd_req     (a_rd_req),
    .a_rd_first   (a_rd_first),
    .a_rd_data    (a_rd_data),
    .b_wr_req     (b_wr_req),
    .b_wr_first   (b_wr_first),
    .b_wr_data    (b_wr_data),
    .visit_valid  (visit_valid),
    .visit_first  (visit_first),
    .visit_kr     (visit_kr),
    .visit_kc     (visit_kc),
    .visit_re     (visit_re),
    .visit_im     (visit_im),
    .visit_tile   (visit_tile),
    .gain_req     (gain_req),
    .gain_kr      (gain_kr),
    .gain_kc      (gain_kc),
    .gain         (gain)
  );

  sfd_peak_tracker #(
    .W (W)
  ) u_tracker (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_en     (scan_en),
    .visit_valid (visit_valid),
    .visit_first (visit_first),
    .visit_kr    (visit_kr),
    .visit_kc    (visit_kc),
    .visit_re    (visit_re),
    .visit_im    (visit_im),
    .visit_tile  (visit_tile),
    .gain_req    (gain_req),
    .gain_kr     (gain_kr),
    .gain_kc     (gain_kc),
    .gain        (gain),
    .init_busy   (init_busy)
  );

  // ----------------------------------------------------------------
  // Detector and record queue
  // ----------------------------------------------------------------

  logic        push_valid;
  logic [1:0]  push_kind;
  logic [2:0]  push_col;
  logic [12:0] push_row;
  logic [45:0] push_data;

  sfd_detector #(
    .W (W)
  ) u_detector (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_en    (scan_en),
    .res_valid  (res_valid),
    .res_x      (res_x),
    .res_y      (res_y),
    .res_value  (res_value),
    .res_last   (res_last),
    .res_tile   (res_tile),
    .push_valid (push_valid),
    .push_kind  (push_kind),
    .push_col   (push_col),
    .push_row   (push_row),
    .push_data  (push_data)
  );

  sfd_record_queue u_queue (
    .clk          (clk_core),
    .rst          (rst_core),
    .port_hold    (port_hold),
    .test_en      (scan_en),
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
  // Capture bus
  // ----------------------------------------------------------------

  sfd_capture_pipe u_capture (
    .clk       (clk_core),
    .in_data   (cap_in_data),
    .in_valid  (cap_in_valid),
    .out_data  (cap_out_data),
    .out_valid (cap_out_valid)
  );

endmodule
