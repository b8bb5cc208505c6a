# ==================================================================
# fast.tcl : layout settings of the 1.20 GHz grade
# ==================================================================

set func_sdc constraints/func_fast.sdc

# The die and every pin are those of the 1.06 GHz base, whose abstract
# the Makefile names
set outline_lef $::env(SFD_OUTLINE_LEF)
