# ==================================================================
# tapeout.tcl : layout settings of the 1.06 GHz tapeout revision
# ==================================================================

# Release 1.0's die, pins, pin order and supply straps, from its
# abstract, which the Makefile names
set outline_lef $::env(SFD_OUTLINE_LEF)

# The floorplan check holds the starting utilization to its target in
# this outline too
set start_utilization_checked 1

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Chains keep each clock net's flops together, so that few scan inputs
# cross between gated branches of the tree
set scan_order_by_clock 1

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source flow/spare_settings.tcl

# The ECO revision places the buffers of the moved capture pins in the
# top rows of the north keep-out, so no cluster stands there. Release
# 1.0's ECO placed 256 of its 262 cells within 1.8 um of the edge.
set spare_north_depth $capture_depth

# ------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------

# After both hold repairs, logic cells with setup slack to spare move
# up one threshold, judged against the ECO revision's constraints
set leakage_sdc    eco/func.sdc
set leakage_floor  15.0
set leakage_guard  25.0
set leakage_rounds 12
set leakage_hold_floor 6.0

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

set finish_source leakage.odb
