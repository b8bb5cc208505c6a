# ==================================================================
# sfd_sq.toml : sign-off configuration of the square derivative
# ==================================================================

# The tapeout revision's 1.06 GHz base in a square outline, from the
# same description and constraints
include = ["signoff/sfd_sq.limits.toml", "signoff/sfd.common.toml"]
design  = "design.json"

[files]
synth = "build/sfd_sq/synth.v"
def   = "build/sfd_sq/final.def"
gds   = "build/sfd_sq/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_tapeout.sdc"]
