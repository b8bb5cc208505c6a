# ==================================================================
# shift_fast.sdc : scan shift mode of the 1.20 GHz grade
# ==================================================================

set crossing_bound 833
source constraints/shift_mode.sdc
