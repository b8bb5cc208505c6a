# ==================================================================
# wide.tcl : layout settings of the wide strip memory derivative
# ==================================================================

# The tapeout revision's base, with its outline, pins, straps, chains
# ordered by clock net, spares, second hold repair in shift, leakage
# stage and ECO provision, and its strip buffer in four 256x128 memories
source flow/tapeout.tcl

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

# The Makefile names the four 256x128 in place of the eight 256x64
set memory_count 16
dict set pin_channel fakeram_256x128 10.98

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

# The strip's two facing pairs stand back to back in one row along the
# south edge, 51 sites in from the core's west edge, so that the west
# pins in front of the westmost memory keep room to leave M4. The mask
# and queue pair stands 8 sites in from the east edge, under a whole M7
# VDD and VSS pair.
set macro_rows {
  {1 south west   {fakeram_256x128 *} 2.754}
  {3 south centre {fakeregfile_128x64 u_transpose_a.*}}
  {3 north centre {fakeregfile_128x64 u_transpose_b.*}}
  {4 south east   {fakeregfile_128x64 u_tracker.*}}
  {4 north east   {fakeram7_256x32 * fakeregfile_32x46 *} 0.432}
}

# The strip's read multiplexer register stands in the rows above the
# row, towards the row engine, so that each memory's read data leaves
# its pin channel northwards instead of crossing the other memories to
# the channel of banks 0 and 1 (overflow there at global route, run 024)
set register_regions {
  {strip_read 48.0 87.2 94.0 100.0 u_strip.strip_rd_data*}
}

set memory_strap_pairs  1
set pin_clearance_edges {west}

# ------------------------------------------------------------------
# Constraints of the repairs
# ------------------------------------------------------------------

# The ECO revision freezes this tree and may add or move 2% of the
# cells, so the base is placed and repaired to the ECO's 470 ps budgets
# on the defect stream and capture bus, which are tighter than the
# base's 380 ps and equal elsewhere. At the tree stage the square's
# settings left defect_ready into the record queue at +0.4 ps under
# those budgets, with the queue's gates clocked about 100 ps before the
# mean register arrival whether they were moved or not.
set func_sdc eco/func.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# As in the square derivative: each clock gate at the centre of the
# registers that it clocks, each memory's buffer on a tree net of its
# own, clusters of at most 15 sinks within 30 um
set gates_by_sinks       1
set memory_buffers_apart 1
set tree_options         {-sink_clustering_size 15 -sink_clustering_max_diameter 30}

# The ECO revision freezes this tree, so the tree stage reports its
# slack under the ECO's 470 ps budgets too
set tree_eco_sdc         eco/func.sdc

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The global route's guides give the congestion map over the strip row
set route_guides_kept 1
