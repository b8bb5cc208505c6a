# ==================================================================
# sfd_fast.toml : sign-off configuration of the 1.20 GHz grade
# ==================================================================

include = ["signoff/sfd_fast.limits.toml", "signoff/sfd.common.toml"]
name    = "sfd_fast"
design  = "design_fast.json"

[files]
synth = "build/sfd_fast/synth.v"
def   = "build/sfd_fast/final.def"
gds   = "build/sfd_fast/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_fast.sdc"]
