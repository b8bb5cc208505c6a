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

source flow/spare_settings.tcl

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# The trimmed layout takes a second hold repair on the shift constraints
set finish_source trimmed_shift.odb
