# ==================================================================
# func.sdc : functional mode of the ECO revision
# ==================================================================

source constraints/func.sdc

# ------------------------------------------------------------------
# Defect stream and capture bus at 470 ps
# ------------------------------------------------------------------

# The port delays are set again on the same clock and reference, which
# replaces the base's 380 ps on exactly these ports.
set defect_budget  470
set capture_budget 470

source constraints/defect.sdc
source constraints/capture.sdc
