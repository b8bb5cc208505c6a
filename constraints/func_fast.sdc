# ==================================================================
# func_fast.sdc : functional mode at 1.20 GHz
# ==================================================================

set core_period    833
set pix_period     1250
set crossing_bound 833
source constraints/func_mode.sdc
