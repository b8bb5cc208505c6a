# ==================================================================
# fast.tcl : layout settings of the 1.20 GHz grade
# ==================================================================

set func_sdc constraints/func_fast.sdc

# At 0.62 the denser netlist overflowed the global route by one or two
# gcell edges in the east band, by the tracker memories and the record
# queue, so the placer spreads the cells further
set place_density 0.56

# The die and every pin are those of the 1.06 GHz base, whose abstract
# the Makefile names
set outline_lef $::env(SFD_OUTLINE_LEF)

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Most hold buffers of the 1.06 GHz layout serve scan inputs between
# flops on different gated branches of the tree, so the chains keep each
# clock net's flops together
set scan_order_by_clock 1

# ------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------

# Synthesis maps LVT alone. After placement, behind the tree and on the
# global routes, every logic cell of a path with less than vt_target of
# setup slack at SS takes its SLVT twin, in rounds, ahead of the setup
# repair. The repairs may size such a cell to an LVT one, but never
# choose SLVT themselves.
set vt_by_query 1
set vt_target   20.0
set vt_ceiling  0.20
set vt_rounds   8
set vt_paths    10000
set repair_setup_options -skip_vt_swap
lappend dont_use_cells *_ASAP7_75t_SL

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Clusters of spare gates for later metal-only changes, placed by the
# rules of the specification's spare-cell plan. Every point of the rows
# lies within spare_distance of wire (x plus y) from a full cluster's
# centre, or in a memory pin channel from a partial cluster's.
set spare_cells    1
set spare_distance 20.0
set spare_sample   1.0
set spare_tie      TIELOx1_ASAP7_75t_L

# Kinds and counts of one full and one partial cluster
set spare_full_mix {
  INVx1_ASAP7_75t_L    1
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NAND3x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  NOR3x1_ASAP7_75t_L   1
  AND2x2_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO21x1_ASAP7_75t_L   1
  OA21x2_ASAP7_75t_L   1
  FAx1_ASAP7_75t_L     1
  SDFHx1_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_R    1
  HB1xp67_ASAP7_75t_R  2
  HB2xp67_ASAP7_75t_R  1
  HB3xp67_ASAP7_75t_R  2
  HB4xp67_ASAP7_75t_R  1
}
set spare_partial_mix {
  INVx1_ASAP7_75t_L    1
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   1
}

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# The trimmed layout takes a second hold repair on the shift constraints
set finish_source trimmed_shift.odb
