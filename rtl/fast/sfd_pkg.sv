// ==================================================================
// sfd_pkg.sv : shared sizes and types of the SFD channel
// ==================================================================

package sfd_pkg;

  // Transform word, bits per component (14 to 16)
  parameter int TRANSFORM_WIDTH = 16;

  // Tile geometry
  localparam int TILE_SIZE      = 32;
  localparam int TILE_STEP      = 24;
  localparam int TILE_COLUMNS   = 5;
  localparam int LINE_PIXELS    = 128;
  localparam int LINE_BEATS     = 32;
  localparam int RING_LINES     = 64;
  localparam int TILE_PERIOD    = 2048;

  // Fixed latencies between units
  localparam int STRIP_READ_LATENCY = 4;
  localparam int GAIN_LATENCY       = 5;
  localparam int FFT_LATENCY        = 44;

  // Unity gain
  localparam logic [15:0] GAIN_UNITY = 16'd32768;

  // Settings carried by every tile
  typedef struct packed {
    logic             learn;
    logic             diag;
    logic [3:0]       learn_shift;
    logic [7:0]       peak_ratio;
    logic [15:0]      peak_min;
    logic [15:0]      notch_gain;
    logic [15:0]      dc_gain;
    logic [15:0]      nyq_gain;
    logic [9:0]       hit_low;
    logic [9:0]       hit_high;
    logic [15:0]      thr_min;
    logic [15:0]      thr_max;
    logic [4:0]       diag_select;
    logic [4:0]       thr_written;
    logic [4:0][15:0] threshold;
  } settings_t;

  // Tile descriptor
  typedef struct packed {
    logic             valid;
    logic [12:0]      row;
    logic [2:0]       col;
    settings_t        settings;
  } tile_t;

  // Record kinds
  localparam logic [1:0] KIND_DEFECT   = 2'd0;
  localparam logic [1:0] KIND_STATUS   = 2'd1;
  localparam logic [1:0] KIND_RESIDUAL = 2'd2;

endpackage
