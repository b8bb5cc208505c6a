# ==================================================================
# spare_settings.tcl : spare cell clusters, mix and reach
# ==================================================================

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
