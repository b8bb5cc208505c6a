# ==================================================================
# sfd.toml : sign-off configuration of the SFD channel
# ==================================================================

include = ["signoff/sfd.limits.toml", "signoff/sfd.common.toml"]
design  = "design.json"

[files]
synth = "build/sfd/synth.v"
def   = "build/sfd/final.def"
gds   = "build/sfd/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
