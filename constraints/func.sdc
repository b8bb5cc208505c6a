# ==================================================================
# func.sdc : functional mode at 1.06 GHz
# ==================================================================

set core_period    943
set pix_period     1250
set crossing_bound 943
source constraints/func_mode.sdc
