# ==================================================================
# sfd_wide.toml : sign-off configuration of the wide strip derivative
# ==================================================================

# The tapeout revision's 1.06 GHz base with its strip buffer in four
# 256x128 memories, in release 1.0's outline and on its pins
include = ["signoff/sfd_wide.limits.toml", "signoff/sfd.common.toml"]
design  = "design_wide.json"

[files]
synth = "build/sfd_wide/synth.v"
def   = "build/sfd_wide/final.def"
gds   = "build/sfd_wide/final.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_tapeout.sdc"]
