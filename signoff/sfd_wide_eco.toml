# ==================================================================
# sfd_wide_eco.toml : sign-off of the wide derivative's ECO revision
# ==================================================================

include = ["signoff/sfd_wide.limits.toml", "signoff/sfd.common.toml"]
design  = "design_wide.json"

[files]
synth = "build/sfd_wide/synth.v"
def   = "build/eco_wide/final.def"
gds   = "build/eco_wide/final.gds"

# ------------------------------------------------------------------
# Strip memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_tapeout.sdc"]

# ------------------------------------------------------------------
# Port budgets of the ECO
# ------------------------------------------------------------------

# The top's next floorplan gives the defect stream and the capture bus
# 470 ps outside the block
[[timing.port]]
name      = "defect_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "cap_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------
# Frozen against the base
# ------------------------------------------------------------------

# Only the north capture pins move, each by the same shift, so their
# edge and order stay. Cells are added beside the new pins and by
# repair, and none of the base's cells moves.
[frozen]
start  = "build/sfd_wide/final.def"
keep   = ["ports", "clock_tree", "logic", "placement", "outline", "pin_order", "pins"]
except = ["cap_out_data*", "cap_out_valid"]
reason = "the north span of the capture bus moves east for the top's new image store placement, so those pins change place"
