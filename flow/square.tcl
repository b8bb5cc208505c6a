# ==================================================================
# square.tcl : layout settings of the square derivative
# ==================================================================

# The tapeout revision's base, with its netlist, chains ordered by clock
# net, spares, second hold repair in shift and leakage stage, laid out
# anew in a square outline with no ECO provision
source flow/tapeout.tcl

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The die is sized at the target utilization of the core, not taken
# from release 1.0's abstract
set outline_lef  ""
set aspect_ratio 1.0

# Bands from west to east at one starting density, each with its units
set bands {
  {u_pixel_in u_config u_reset u_strip}
  {u_capture u_row u_detector u_sequencer}
  {u_transpose_a u_transpose_b u_column u_tracker u_queue}
}

# Transposes A and B as two facing pairs side by side on the south and
# north edges of the east band
set macro_rows {
  {3 south east {fakeregfile_128x64 u_transpose_a.*}}
  {3 north east {fakeregfile_128x64 u_transpose_b.*}}
}

# The strip buffer as two stacks of two facing pairs by the south-west
# and north-west corners, in from the west edge so that the pixel input
# and configuration logic keep a strip of rows by their pins; the
# tracker pair and the mask and queue pair on the east edge between the
# transposes, with the record queue's logic in the rows between them by
# the defect pins
set macro_columns {
  {1 south west {fakeram_256x64 *} 15.0 0.0}
  {1 north west {fakeram_256x64 *} 15.0 0.0}
  {3 south east {fakeregfile_128x64 u_tracker.*} 0.0 37.0}
  {3 north east {fakeram7_256x32 * fakeregfile_32x46 *} 0.0 37.0}
}

# ------------------------------------------------------------------
# Capture span, with no ECO move
# ------------------------------------------------------------------

# The span starts past the strip stacks' halo and is free of memories
# over the core's height
set capture_start 0.345
set eco_shift     0.0
set north_keepout 0.0

# The floorplan check holds every memory to a whole VDD and VSS strap of
# M7 over it. The released levels' mask memory has a VDD strap alone.
set memory_strap_pairs 1

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The defect stream is centred on the rows between the tracker and the
# mask pair, and clk_core stands between the capture span and
# transpose A
set pin_groups {
  {west 0.50 {clk_pix rst_pix_n pixel_valid pixel_cfg pixel_last pixel_data[*] pixel_ready
              scan_in[15] scan_out[15]}}
  {east 0.48 {defect_ready defect_valid defect_data[*] scan_en}}
  {south 0.615 {clk_core rst_core_n}}
}

# ------------------------------------------------------------------
# Spares and leakage
# ------------------------------------------------------------------

# No ECO places buffers by the north edge
unset spare_north_depth

# Slack for the threshold swap is judged on the base's own constraints
set leakage_sdc constraints/func.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Each clock gate moves to the centre of the registers that it clocks
# before the tree is built, each memory's buffer hangs from a tree net of
# its own, and the builder clusters at most 15 sinks within 30 um. At
# the clock tree stage these took clk_core's skew at SS from 82.5 to
# 46.0 ps (run 022).
set gates_by_sinks       1
set memory_buffers_apart 1
set tree_options         {-sink_clustering_size 15 -sink_clustering_max_diameter 30}
