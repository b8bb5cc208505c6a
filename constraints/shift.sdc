# ==================================================================
# shift.sdc : scan shift mode of the 1.06 GHz grade
# ==================================================================

set crossing_bound 943
source constraints/shift_mode.sdc
